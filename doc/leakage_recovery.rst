Upolu-BRX leakage recovery
==========================

Upolu-BRX closes timing almost entirely in LVT cells, because the gain,
wander and tap loops can't be pipelined further. The OLT chip carries
eight instances on hot line cards, so the statement of work asks for a Vt
recovery after timing is closed: at least 30% of the cells in RVT, at most
25% in SLVT, and no new setup, hold, slew, capacitance or fanout violation.
The recovery is an ECO on the closed database. It changes nothing but the
Vt of cells, and the recovered database signs off at the same limits as the
closed one.

The ASAP7 cells ``*_ASAP7_75t_L``, ``*_R`` and ``*_SL`` of one function and
size differ only in their implant layers. They share footprint, pins and
blockages, so ``dbInst swapMaster`` (``replace_cell`` in the timer) keeps
every place, pin and wire. No placement or routing step runs, the
extraction stays valid, and only the GDS is streamed again.

How the ECO works
-----------------

``eco/leakage.tcl`` reads the closed database and its SPEF at SS, TT and FF
in one session, with all three Vts of the kit's Liberty at each corner, and
the functional constraints. It records the closed database's worst setup
and hold slack at each corner and its slew, capacitance and fanout
violators. Then it works as follows:

1. The tie cells go to RVT. No path is timed through them.
2. Every LVT cell outside the clock tree is a candidate. The candidates are
   ranked by the worst setup slack at SS of the paths through them.
3. The ranked list is taken in batches, largest slack first. Only a cell
   whose slack at that moment still meets the setup margin enters a batch.
4. After each batch the whole design is timed at every corner, with the
   arrivals searched from scratch, and the result is judged against the
   margins below. The timer's incremental worst slack went stale in a
   trial on route run 4 after some hundred swaps and undos: it read
   -755 ps of setup where a new search gave +1.21 ps, and 21.8 ps of hold
   where a new search gave 15.3 ps.
5. A member next to a new electrical violator (the net's driver and loads,
   and the drivers one stage up) is undone at once. Where setup or hold is
   short, the members whose own slack is under the margin are ranked by
   their slack before the swap, and the tighter half is undone. Where no
   member lies on a short path, the members with a pin on one of its nets
   are undone: an RVT input has another capacitance, so a member off the
   path still moves it through the net it loads, and a flop moves the
   capture clock of the other flops on its leaf of the tree. The 50 worst
   short paths are searched. The batch is judged again until it passes.
   After twelve rounds, or when no member can be blamed, the whole batch
   is undone.
6. A batch starts at 8,000 cells. It doubles when under 2% of it had to be
   undone and halves, down to 50, when over 10% had to. A batch undone
   whole goes back to the head of the list and is tried again in halves.
   The pass ends after the first batch of 50. The cells left then lie on
   paths whose slack the earlier batches have used: in route run 5 the
   batches of 62 to 125 moved 24 to 72 cells each, about 50 s of timing
   apiece, with 6,900 candidates left.
7. The driver of each slew violator that the closed database already had
   is tried in SLVT, and kept there only if that clears the pin and breaks
   nothing else.

No cell is moved to SLVT to buy setup slack. The closed database meets
setup at SS with more than the margin, so SLVT would only add leakage.

Margins
-------

The ECO judges its own timing. The sign-off then judges the result with
its own sessions, one corner each. They give the same setup slack, and a
hold slack on the input ports up to 0.5 ps apart, because the port budgets'
reference register is picked over three corners in the ECO and at each
corner alone in the sign-off. Electrical limits are read from the timer's
list of the 1,000 worst pins of each kind and corner, since its violator
list (``report_check_types -violators``) leaves out capacitance violators.

==============================  ===========================================================
Check                           Held after every batch
==============================  ===========================================================
Setup, every corner             worst slack at least 10 ps, or the closed database's worst
                                where that is lower (``SETUP_MARGIN_PS``)
Hold, every corner              worst slack at least 5 ps, or the closed database's worst
                                where that is lower (``HOLD_MARGIN_PS``)
Slew, capacitance, fanout       no pin over its limit that was not already, and no such
                                pin worse than in the closed database
==============================  ===========================================================

The setup margin of 10 ps is about 1% of the 941 ps period. It covers the
difference between the ECO's three-corner session and the sign-off's
sessions, and leaves room for a later hold or electrical repair on the
recovered database.

What each kind of cell gets
---------------------------

================================  ==============  ================================================
Cells                             Vt              Reason
================================  ==============  ================================================
Clock-tree buffers and inverters  kept            A swap moves insertion delay and skew, which the
                                                  hold repair and the port budgets were closed
                                                  against, and ``[frozen]`` holds the tree
Clock gates (``ICG*``)            kept            Part of the clock tree
Flops                             RVT by slack    Data cells. Their clock pins load the tree
                                                  leaves 3% less in RVT, and the timing after
                                                  each batch includes that
Hold buffers (``hold*``)          RVT already     The hold repair chose ``BUFx2_ASAP7_75t_R``,
                                                  since a slow buffer is what it needs
Other logic and repair buffers    RVT by slack    Candidates like the rest
Tie cells                         RVT             Their outputs never switch
Drivers of slew violators         SLVT where it   Only where the closed database already misses
                                  clears the pin  the slew limit
Fill, decap and taps              kept            Physical only. The Liberty gives them no
                                                  leakage
SRAMs                             kept            Macros, with their own model
================================  ==============  ================================================

Counting cells
--------------

The Vt mix counts cells as the target report (``scripts/report_targets.tcl``)
does. Standard cells count with their logic, clock-tree cells and hold
buffers included. Taps, fill and decap cells are left out, tie cells are
counted apart, and the SRAMs are macros. A cell's Vt is the suffix of its
master (``_L``, ``_R`` or ``_SL``).

Running it
----------

``mk/eco.mk`` holds the targets. Each step is redone when the content of
its scripts changes, as in the main flow, and its log and time go to
``build/upolu_brx_leakage/logs``.

=====================================  =================================================================
Command                                Result
=====================================  =================================================================
``make eco``                           ``build/upolu_brx_leakage/6_final.odb``, ``.v``, ``.spef``,
                                       ``.def`` and ``.gds`` from ``build/upolu_brx/6_final.odb``
``make vt-report``                     ``reports/vt_closed.txt`` and ``reports/vt_recovered.txt``
``make eco-targets``                   the target report on the recovered database, with the RVT
                                       floor held (``RECOVERED=1``)
``make slack-histogram ODB=...``       ``reports/slack_histogram.txt`` beside the database
``make eco-signoff``                   ``signoff run signoff/upolu_brx_leakage.toml``
=====================================  =================================================================

The ECO copies the closed database's SPEF as its own. A Vt swap keeps every
wire, pin and place, so a new extraction would give the same file. The
kit's extraction rules hold a single model, so that one file also serves
the SS, TT and FF corners. The GDS is streamed by the flow's own
``flow/gds.tcl`` and ``flow/gds.py``, which merge the LVT, RVT and SLVT
cell layouts.

The scripts read these environment variables:

=======================  ====================================================  ==================
Variable                 Effect                                                Default
=======================  ====================================================  ==================
``ODB``                  the database to read                                  set by make
``SPEF``                 parasitics for every corner; ``SPEF_SS``,             set by make
                         ``SPEF_TT`` or ``SPEF_FF`` overrides one corner
``ECO_DIR``              where the ECO writes its database, netlist and        set by make
                         reports
``SETUP_MARGIN_PS``      the setup margin of the ECO                           10
``HOLD_MARGIN_PS``       the hold margin of the ECO                            5
``MARGIN_PS``            the margin of the slack histogram                     10
``REPORT``               the report file of the histogram or the Vt report     ``reports/`` beside
                                                                               the database
``SIGNOFF_REPORT``       a sign-off ``report.json`` whose workload power the   none
                         Vt report prints beside its own figures
``THREADS``              timer threads                                         the Makefile's
=======================  ====================================================  ==================

Measurements
------------

``scripts/slack_histogram.tcl`` spreads the cells of a routed database,
without fill, decap, taps and the clock tree, over the worst setup slack at
SS of the paths through them. It reads each pin's worst slack from the
timer, without walking paths. It then swaps every LVT cell to RVT in memory
and reads each cell's own arc delays again. A cell counts as movable when
its slack, less its own delay increase, still leaves the margin on every
pin. Each cell is judged alone, and the increases of several moved cells on
one path add up, so the count is an upper bound that the ECO's batches
then test.

``scripts/vt_report.tcl`` gives the Vt mix by the counting rule above and
the leakage at TT from the kit's TT Liberty, which it checks is
characterized at 25 C. The timer's default activity sets each cell's state,
and so its state-dependent leakage. The report also gives the total power
at TT with that default activity. Given ``SIGNOFF_REPORT``, it prints the
sign-off's power on the workload beside them. That figure, with the
workload's activity, is the one to quote for power.

Sign-off
--------

``signoff/upolu_brx_leakage.toml`` carries the same limits, modes, port
settings, macro, scan and crossing entries as the closed design's
configuration, with the recovered database and GDS as its files. Its
``[frozen]`` table starts from ``build/upolu_brx/6_final.odb`` and holds
ports, pins, pin order, outline, placement, clock tree and logic, and the
wires, vias and fill on M1 to M9 and V1 to V9. A Vt swap shows there as a
resized cell and nothing else. The synthesized netlist stays the reference
of the equivalence check, since the function does not change.

The sign-off gives no Vt figure, so the RVT floor and the SLVT cap are held
by ``make eco-targets``.
