Route run 5: the clean run with the frozen core and the middle-third blockage
============================================================================

Route run 5 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone,
with ``build/`` linked to an empty cache folder as the developers' notes
describe, at 8 threads. It is the first full run of the frozen core (3,411
sites by 342 rows), the 3% partial blockage over the middle third during
global placement and the 10 ps setup margin at global route (density
trials record).

The run started from commit 9731e32 at 11:52 and reached the closing ECO
stage after 96 minutes. That stage, and the two checks after it, each
found a fault in the project's own scripts, and each was fixed in a commit
of its own, the clone brought to it, and ``make`` started again. The
stages before the closing ECO were reused every time, since none of their
inputs changed:

1. The closing ECO found one hold miss, -0.7 ps at FF on ``adc_data[52]``,
   and inserted one hold buffer. Its detailed route of the two changed nets
   around the wires of all the others reached 961,959 markers at 60% of its
   first pass, and was stopped. The stage now mends hold first by moving a
   cell on the short path to a slower Vt, which changes no wire, and where a
   net does change it routes the whole die again from the guides
   (commit 9d85428).
2. After that swap, ``repair_timing -hold`` with the incremental global
   route running destroyed the wires of the swapped cell's two nets
   although it changed nothing, and the stage stopped on ``some nets are
   not routed``. The swaps now come before the incremental global route
   starts (commit 2fc9dd0).
3. The stage now wrote its own database, after the extraction, for the
   first time. ``flow/gds.py`` failed the stream on its via count (148,812
   VIA12 in the DEF against 184,088 in the layout): the count missed vias
   stacked at one point. The count was fixed (commit df6e189, GDS checks
   record).
4. The closed database's sign-off then failed ``lvs`` on two M2 wires
   missing from the GDS::

       fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 23.337 um, on M2 at 142.494 66.537 um

   Both lie where KLayout's DEF reader warned ``Joining path (or parts of
   it) because of short-edged begin or end segments``. A DEF written from
   the routed database before ``extract_parasitics`` held no stacked via,
   and one written after it 32,340, so the extraction re-encodes the wires,
   and the stage wrote that encoding. The stage now extracts in a session
   of its own and writes its database from a session that never extracted
   (commit a5b7713). The stream then had no joined path and ``lvs`` passed.

The last start, at commit a5b7713 at 14:27, ran the closing ECO, final
and GDS stages and the closed database's sign-off, which passed. Its
leakage recovery was stopped after 1,650 s, still in batches of 50 cells
with 6,850 candidates left; the pass now ends after its first batch of the
smallest size (commit 3f85804, leakage ECO 3 record), and ``make eco`` and
the rest of ``make signoff`` ran on at that commit.

Stages
------

===================  ==========  ==============================================================
Stage                Time (s)    Result
===================  ==========  ==============================================================
synthesis            78          52,472 cells
floorplan, pins      25          die 188.514 x 96.660 um, core 184.194 x 92.340 um
global placement     476         nine chains stitched; thirds 53.3%, 52.2%, 52.4%
placement            94          thirds 55.5%, 54.6%, 54.7%
clock tree           179         thirds 57.4%, 56.8%, 56.6%
global route         1,155       setup +6.4 ps at SS, hold +14.0 ps at FF on the guides;
                                 slew, capacitance 20.3%, 35.1% inside their limits
detailed route       2,750       no marker
closing ECO          404         hold -0.7 ps at FF mended by one LVT to RVT swap: +2.3 ps;
                                 no net changed, no new route
final                158         no slew, capacitance or fanout violation
GDS                  93          ``GDS: PASS``
===================  ==========  ==============================================================

The closing ECO's extraction session took 41 s more. Density is that of
``flow/density.tcl``, west, middle and east.

Sign-off of the closed database
-------------------------------

::

    PASS  electrical   13 of 13 items passed, 249 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  rtl          7 of 7 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS upolu_brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, ``goals`` among them: the die is the frozen 188.514 x
96.660 um (18,221.8 um2).

Figures
-------

=====================================  ===============  ===============
Figure                                 Route run 4      Route run 5
=====================================  ===============  ===============
Setup at SS, func                      +1.9 ps          +25.6 ps
Hold at FF, func                       +5.9 ps          +3.3 ps
Slew and capacitance misses            0                0
Static IR drop, VDD and VSS            1.86%            1.72%, 1.65%
Workload power                         79.4 mW          79.4 mW
Die width, core area                   188.460 um,      188.514 um,
                                       17,003.5 um2     17,008.5 um2
Cell area without fill and taps        8,210 um2        8,218 um2
Wire length                            274,082 um       280,033 um
=====================================  ===============  ===============

Setup and hold come from the sign-off (``setup_slack_ns``,
``hold_slack_ns``), the rest from its recorded figures in
``runs/signoff.csv`` and its ``ir`` log.

Setup
-----

The 10 ps margin of the global-route repair left +6.4 ps there, and the
extracted wires gave +25.6 ps, so the margin held through detailed
routing. The worst path at SS now runs from the gain copy
``burst_value[2].gain_copy[1]``, on a gated branch whose clock arrives at
309.7 ps, through a chain of twelve repair buffers that carries the copy
along the lanes, into ``lane_column[16]...product_sum[8]``, whose clock
arrives at 263.3 ps. The 46 ps between the two branches is charged against
the path.

In route run 4 the worst path ran from ``slicer_level[3]``, launched from
the configuration clock gate's branch at 330 ps, to a tap register clocked
at 264 ps: 66 ps of skew against it, with a NAND2x1 driving 12.3 fF at a
168 ps slew, and the repair had stopped at zero margin. With the margin the
repair now goes on past zero, and that path no longer leads.

Hold
----

The one closing ECO miss was an ADC input: ``adc_data[52]`` through its
hold buffer and port buffer to ``u_buffer.input_data[52]``, whose clock
arrives 22 ps after the mean arrival from which the input budgets count.
Global route had given that input +14.0 ps on the guides. The stage moved
the port buffer ``input6732`` from BUFx2 LVT to RVT, which gave +2.3 ps at
FF in the stage and +3.3 ps in sign-off.

Routing the changed nets alone
------------------------------

The first attempt of the closing ECO (route run 2's database, all guides
kept) went to 1.6 million markers and crashed; route run 3, with guides only
for the changed nets, routed clean after 12,401 markers in the first pass;
route run 5, with the same script, reached 961,959 markers at 60% of the
first pass. The markers were small (18 x 36 nm) on M2 and M3, on nets that
the ECO had not touched and that had no guides. The extraction that the
stage ran first had re-encoded every wire (see above), and the router then
read those wires; whether that causes the markers was not tested. The
stage now routes the whole die again whenever a net changes.

The route branch, run once
--------------------------

Route run 5's closing ECO needed no new route, so the stage's route branch
was run once by hand on the same routed database, with ``ECO_VT_ROUNDS=0``
so that the hold miss went to a buffer, at 6 threads, beside the clean run
(``flow/eco.tcl`` at commit c2d5e50, which still extracted in the stage's
own session; the branch destroys every signal wire, so the written wires
are the router's own). It gave::

    ECO: 2 nets changed: {adc_data[52]} net13103
    ECO: destroyed the wires of 60450 nets, routing the die again
    [INFO DRT-0199]   Number of violations = 12831.
    [INFO DRT-0199]   Number of violations = 1058.
    [INFO DRT-0199]   Number of violations = 517.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after: worst setup slack at SS 23.9 ps, total negative slack 0.0 ps
    ECO after: worst hold slack at FF 5.9 ps, at SS 18.7 ps
    ECO after: 0 slew and 0 capacitance violations

The detailed route took 73 minutes with the machine shared (the route
stage's took 46 at 8 threads alone), and the whole stage 87. Its markers
fell as the route stage's did (12,926, 1,149, 595, 8, 0). Setup moved from
25.6 to 23.9 ps at SS. That database was not signed off and is not the one
of record.

Recovered database and release 1.0
----------------------------------

``make eco`` and the rest of ``make signoff`` ran on at commit 3f85804:
the leakage recovery (leakage ECO 3 record), the recovered database's
sign-off with ``--record``, the scan flush of both databases, the
four-state reset check, both target reports, the Vt report and the views
(views run 2 record). The recovered database's sign-off gave ``SIGNOFF
PASS upolu_brx_leakage: 29 passed``, and every own check passed::

    SCAN FLUSH PASS 9 chains, 6243 flops, 55 s        (closed)
    SCAN FLUSH PASS 9 chains, 6243 flops, 59 s        (recovered)
    RESET XCHECK PASS
    Targets: PASS density_thirds, 58.3, 57.8, 57.5% west to east, taps included
    Targets: PASS rvt_share, 81.26% (48261 of 59392 cells)
    Views: all views in build/views read back

Then ``signoff run --release`` ran on both configurations in the same
clone, each with its own ``--out``::

    SIGNOFF PASS upolu_brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS upolu_brx_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars add ``record``, which compares the run's figures with
``runs/signoff.csv`` (16 of 16 items passed in each). A first release run
of the recovered database, started beside its ``--record`` run, read the
figures of route run 4 and failed ``record`` on the wire length (280,033
against 274,082 um); it was run again once the record had been written.

Time: 96 minutes from the clean clone to the routed database, 11 for the
closing ECO, final and GDS stages, 23 for the closed sign-off beside the
23-minute leakage recovery, and 35 for the recovered sign-off beside its
release run and the own checks. Nothing
is listed in ``signoff/pending``.
