Targets beyond sign-off
=======================

``scripts/report_targets.tcl`` measures the targets of the statement of work
that the ``signoff`` command does not: the outline and its starting
utilization, the Vt mix, the clock trees and the density of each third of
the core. You run it with ``make targets``, which reads
``$(BUILD)/6_final.odb`` unless you give ``ODB``. It prints a table with a
verdict for each target, writes ``targets.txt`` (one ``key=value`` a line)
into ``$(BUILD)/reports`` and exits non-zero when a held target is missed or
a figure can't be measured.

Cells are counted as the statement of work counts them. Standard cells count
without taps, fill and decap cells. Tie cells are counted apart and stay out
of the Vt mix, and the SRAMs are macros, not cells.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Variable
     - Effect
     - Default
   * - ``ODB``
     - the database to measure
     - ``$(BUILD)/6_final.odb``
   * - ``FLOORPLAN_ODB``
     - the database for the starting utilization
     - ``2_floorplan.odb`` beside ``ODB``
   * - ``SPEF_SS``, ``SPEF_FF``
     - parasitics of each corner
     - ``estimate_parasitics -placement``
   * - ``RECOVERED``
     - ``1`` holds the RVT floor
     - RVT reported as not yet held
   * - ``TARGET_ASPECT_MIN``, ``TARGET_ASPECT_MAX``,
       ``TARGET_UTILIZATION_MIN``, ``TARGET_UTILIZATION_MAX``,
       ``TARGET_SLVT_MAX_PCT``, ``TARGET_RVT_MIN_PCT``,
       ``TARGET_DENSITY_MAX_PCT``
     - tighten a bar for a trial. A looser value fails the run
     - the bars below

=======================  ======================================================================
Target                   Bar
=======================  ======================================================================
Outline                  the die is a rectangle, and die and core are 1.9:1 to 2.1:1, the band of
                         ``scripts/check_floorplan.py``
Starting utilization     52% to 56% in the floorplan database, whose core must equal this one
SLVT share               at most 25% of cells
RVT share                at least 30% of cells, held only with ``RECOVERED=1``
Clocks                   ``clk`` and ``reg_clk`` each propagated, with sinks and at least one
                         tree buffer. Insertion delay and skew are recorded without a bar
Density per third        at most 60% in each third, by ``flow/density.tcl``
=======================  ======================================================================

The clock figures are taken at the registers' clock pins and the SRAMs'
``rclk`` and ``wclk``, with propagated clocks in functional mode. Each sink's
arrival is the midpoint of its early and late arrival of the rising edge,
which takes out the 5% derate. Skew is the latest arrival less the earliest,
over each clock and over each clock-gate branch. Before ``flow/density.tcl``
is sourced, the script takes fill and decap cells out of the block in memory,
because that script counts every placed cell. On a copy of the clock-tree
database filled with all three Vts of fill and decap, ``flow/density.tcl``
alone read 99.9%, 100.1% and 100.0%, and this script read 56.7%, 58.5% and
56.0%, the same as without fill.

Results
-------

Both runs used 2 threads and parasitics estimated from the placement. The
clock-tree database is the one with SHA-256 ``715f22e2``.

=====================================  ========================  ========================
Figure                                 ``3_place.odb``           ``4_cts.odb``
=====================================  ========================  ========================
Die                                    188.514 x 96.660 um,      same
                                       18,221.8 um2, 1.950:1
Core                                   184.194 x 92.340 um,      same
                                       17,008.5 um2, 1.995:1
Starting utilization                   53.83%                    53.83%
Utilization, cells and SRAMs           55.83%                    57.55%
Cells on rows                          54.41%                    56.46%
Cells, ties, taps                      54,825, 417, 3,010        58,183, 417, 3,010
LVT, RVT, SLVT                         99.41%, 0.38%, 0.21%      94.41%, 5.38%, 0.20%
``clk`` sinks, tree buffers            6,172, 0                  6,172, 402
``clk`` insertion at SS                1,578.7 to 14,804.6 ps    291.1 to 381.2 ps,
                                                                 mean 308.7 ps
``clk`` skew at SS, FF                 13,225.9 ps, 8,451.2 ps   90.0 ps, 50.7 ps
SRAM clock pins at SS                  2,473.2 to 3,088.3 ps     354.7 to 381.2 ps
``reg_clk`` sinks, tree buffers        86, 0                     86, 9
``reg_clk`` insertion at SS            89.0 to 101.4 ps          69.4 to 75.0 ps,
                                                                 mean 72.6 ps
``reg_clk`` skew at SS, FF             12.4 ps, 12.9 ps          5.5 ps, 4.3 ps
Density, west, middle, east            54.9%, 56.1%, 54.1%       56.7%, 58.5%, 56.0%
Verdict                                FAIL, exit 1              PASS, exit 0
=====================================  ========================  ========================

The placed database fails both clocks, as it must, since it has no tree::

    Targets: FAIL clock_clk, 6172 sinks and no clock buffers, so no tree
    Targets: FAIL clock_reg_clk, 86 sinks and no clock buffers, so no tree

On the clock tree the twelve SRAM clock pins are the latest sinks of ``clk``,
so the ungated branch carries the whole 90.0 ps of skew at SS. The gated
branches stay within 22.4 ps (``lane_gate``), 18.3 ps (``training_gate``),
13.1 ps and 9.5 ps (the buffer's two gates) and 2.4 ps (``config_gate``).

Checks seen failing
-------------------

Each held check was run once on a bad input. The copies were made in the
build folder by short OpenDB edits and are not kept.

=====================  ===============================================  ==============================================
Check                  Bad input                                        What it printed
=====================  ===============================================  ==============================================
Outline, aspect        ``TARGET_ASPECT_MIN=2.0``                        ``FAIL outline, die 1.950:1, core 1.995:1``
Outline, rectangle     the clock-tree database with a 1 um notch cut    ``FAIL outline, ... die not a rectangle``
                       from the die's north-east corner
Starting utilization   ``TARGET_UTILIZATION_MIN=54``                    ``FAIL starting_utilization, 53.83%``
Starting utilization   a copy with no floorplan database beside it      ``not measured: .../2_floorplan.odb does not
                                                                        exist``
SLVT share             the placed database with 16,350 of its 54,500    ``FAIL slvt_share, 30.03% (16465 of 54825
                       LVT cells swapped to SLVT                        cells)``
RVT share              ``RECOVERED=1``                                  ``FAIL rvt_share, 5.38% (3133 of 58183
                                                                        cells)``
Clock tree             the placed database                              ``FAIL clock_clk, 6172 sinks and no clock
                                                                        buffers, so no tree``
Clock sinks            the clock-tree database with ``reg_clk`` taken   ``FAIL clock_reg_clk, no sinks``
                       off its net
Clock parasitics       ``SPEF_SS`` and ``SPEF_FF`` naming no file       ``FAIL clock_clk, not measured: cannot read
                                                                        file``
Density per third      ``TARGET_DENSITY_MAX_PCT=58``                    ``FAIL density_thirds, 56.7, 58.5, 56.0%``
Bar override           ``TARGET_SLVT_MAX_PCT=30``                       ``FAIL vt_mix, not measured:
                                                                        TARGET_SLVT_MAX_PCT=30 would loosen the bar
                                                                        of 25``
Database               ``ODB`` naming no file                           ``FAIL database, not read``
=====================  ===============================================  ==============================================

Every one of these runs exited with 1. The first four bars failed together
in one run::

    make targets BUILD=build/targets/bars ODB=build/targets/4_cts.odb \
        RECOVERED=1 TARGET_ASPECT_MIN=2.0 TARGET_UTILIZATION_MIN=54 TARGET_DENSITY_MAX_PCT=58

The SPEF input was also run with the files that ``estimate_parasitics
-placement -spef_file`` wrote for each corner, and gave the same clock
figures as the estimate.

What was not checked
--------------------

- No final database exists yet, so the script has not run on
  ``6_final.odb`` or on extracted SPEF. The clock figures above rest on
  placement estimates and on the SRAM's typical-only view, so take them as
  estimates.
- Insertion delay and skew have no bar, and shift-mode clocks are not
  measured.
- The density limit of 60% is the floorplan's limit at global placement.
  The script holds it on every database it reads.
- Leakage at TT, 25 C, which the Vt report of the recovery needs, is not
  measured here.
