Route run 10
============

Route run 10 is release 1.2's layout, built from RTL in a fresh clone with
``build/`` linked to an empty folder on a newly laid machine, at eight
threads. Its sources hold release 1.1's counter saturation and the mended
register port, and its shift-mode constraints clock every flop.

Build, at 22ca3a5
-----------------

``make gds`` and ``make eco`` from the files of commit 22ca3a5 took 7,388 s:
synthesis 111 s (52,619 cells), floorplan 29 s, global placement 496 s,
stitching 16 s, placement 109 s, clock tree 186 s, global route 1,303 s,
detailed route 3,313 s, closing ECO 203 s, final 164 s, GDS 87 s and the
leakage recovery 1,371 s. A first start at 1257502 was stopped during
global route when the held-request bench showed that its front end hung a
request raised right after the fall of ``reg_rst_n``.

=====================  ==========  ==========  ==========  ============
Stage                  Setup (ps)  Hold FF     Hold SS     Overflow
=====================  ==========  ==========  ==========  ============
placement              -3.3        -5.7        not run     not run
clock tree             +1.0        +4.7        +18.8       not run
global route           +10.9       +14.3       +25.9       0
final                  +23.5       +6.2        +18.2       not run
leakage recovery       +10.1       +8.3        +33.0       not run
=====================  ==========  ==========  ==========  ============

The clock tree stage mirrored 21,016 cells. Global route used 43.5% of M2
and 30.4% of M3 with no overflow, and detailed route reached 0 markers in
its fifth pass (12,568, 1,132, 608, 5 and 0). The closing ECO found no hold
path under its 1.5 ps target and passed the routed database through. The
leakage recovery moved 43,980 cells to RVT (80.49% RVT, 0.39% SLVT of
59,494).

First sign-off, at 0c7a24b
--------------------------

``make signoff SIGNOFF_ARGS=--record`` on those databases. The closed
database's run failed one check, ``clocks``, and passed the other 27::

    FAIL  clocks       14 of 16 items passed, 859 s
            fail slew/func/TT: 60.616 ps (at most 60),
            u_datapath.gain_stage.lane_column[10].block_lane.gain_lane.product_sum[14]$_DFF_P_/CLK;
            4 of 6247 pins over

The pins are four of the 20 sinks of ``clknet_leaf_139_u_datapath.ffe.lane_clk``,
driven by a BUFx8 in LVT. The flow repairs slew at SS and FF only, against
Liberty's limits, and never looks at the clock pins at TT. Its figures
otherwise: setup +23.5 ps, hold +6.0 ps, 275,690 um of wire, 79.443 mW,
and ``slack`` passed all 36 items, the shift mode's included. The recovered
database's run was stopped, since the same leaf feeds it.

An attempt before that, at 97ed255, stopped early: the ``sdc`` check wanted
a port budget for ``scan_en``, which the new shift constraints give an
input delay, and the configurations gained one (commit 0c7a24b).

Mend, at 625733f
----------------

A step after the final stage (``flow/clock_slew.tcl``) times every clock
pin at TT on the final extraction and moves the driver of any leaf whose
sinks exceed 58 ps to SLVT. The Vt flavours share the cell's outline and
pins, so no wire changes. On this database it moved the one BUFx8, which
took the worst pin from 60.62 to 58.70 ps and the leaf's clock 4.1 ps
earlier at TT. ``flow/clock_timing.tcl`` then timed SS and FF: setup
+23.5 ps and hold +6.2 ps, unchanged.

Sign-off, at 625733f
--------------------

``make signoff SIGNOFF_ARGS=--record`` in the same clone took 5,338 s. It
ran the final stage again with the mend, the GDS and the leakage recovery
(same Vt mix, 80.49% RVT and 0.39% SLVT), then both sign-off runs and the
project's own checks, and ended with "Own checks passed"::

    SIGNOFF PASS upolu_brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS upolu_brx_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ===============  ===============
Figure                     Closed           Recovered
=========================  ===============  ===============
setup, func, SS            +23.5 ps         +10.1 ps
hold, func, FF             +5.8 ps          +8.3 ps
setup, shift, SS           +770.5 ps        +709.7 ps
hold, shift, FF            +5.8 ps          +8.3 ps
hold, shift, SS            +18.3 ps         +33.0 ps
clock-pin slew at TT       58.7 ps          58.1 ps
wire length                275,691 um       275,691 um
workload power             79.44 mW         78.44 mW
leakage                    0.84 mW          0.80 mW
static IR drop             1.73%            1.72%
=========================  ===============  ===============

The shift mode's worst hold at FF equals the functional mode's. On the
closed database before the clock mend, a shift-mode session of OpenSTA
gave that path as the one from ``adc_data[27]``, a functional input whose
budget shift mode keeps, and the worst chain path lay above it. With the
old shift constraints the same session found 7,931 endpoints
unconstrained, among them the ends of chains 0, 1 and 3. The scan flush of both databases (nine chains, 6,247
flops), the four-state check, both target reports (density 58.2, 58.8 and
56.8%; clk skew 80.5 ps at SS), the Vt report and the views passed. The
views' check reads the shift constraints with the full ``check_setup``,
which was clean.

Not run
-------

Route run 10 was built once, so whether its clock tree stage repeats was
not checked here.
