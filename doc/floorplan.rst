Upolu-BRX floorplan and power plan
==================================

Upolu-BRX is a flat macro of about 163 by 82 um. Samples enter and soft
values leave on the north edge, the six SRAMs of the burst buffer stand along
the south edge, and the datapath runs down to the SRAMs and back up through
24 lane columns, so it folds once. Where a flow script already fixes a
number, this page takes that number and names the script. The other figures
are planning estimates from the cell counts of the specification, and the
first routed run replaces them.

Size and outline
----------------

The core is sized at 54% utilization from the first synthesis and stays
fixed from RTL freeze. ``flow/floorplan.tcl`` adds up the synthesized cell
area, counting each DFFHQN at the size of the SDFH that replaces it, adds
the SRAMs and divides by 0.54. It then takes a rectangle of about 2:1 with a
whole number of sites across and an even number of rows, so that the
followpins pair up.

======================================  ====================  ==============
Item                                    Count                 Area (um2)
======================================  ====================  ==============
Standard cells (estimate)               50,000 at 0.11 um2    5,500
Scan flops among them (SDFH)            5,500 at 0.3645 um2   2,005
SRAMs, 8.36 x 33.6 um                   6 at 280.9 um2        1,685
Cells and SRAMs                                               7,185
Core at 54%                                                   13,306
Core on the site grid                   3,021 sites x 304     13,390
                                        rows, 163.13 x 82.08
======================================  ====================  ==============

The rounding leaves 53.7% and an aspect of 1.99. The die adds four rows
(1.08 um) on each side for the pins, about 165.3 x 84.2 um. After synthesis
the hold and repair buffers (4,000 to 6,000 HB1xp67 cells of 0.058 um2,
233 to 350 um2) add 1.7 to 2.6 points of utilization. The taps, 25 um
apart in every row and at both ends of every row segment, add about 0.7.

SRAM macros
-----------

The ring uses six ``fakeregfile_128x64`` macros of 8.36 x 33.6 um with all
their signal and supply pins on the west edge on M4. Column ``j`` holds
lanes ``8j`` to ``8j+7`` and forms pair ``j``, with bank 0 on the west side of
the pair, mirrored (MY) so that its pins face east, and bank 1 on the east
side in R0. Both pin edges therefore face one channel of 14 um, and every
macro sits flush with the south edge of the core.

``flow/macros.tcl`` centres pair ``j`` under the north pins of its eight lanes
and moves the outer pairs inwards until 14 um remain to the core edge. For
the estimated core the pairs stand as follows, in um from the west core
edge:

=====  ================  ================  ================  ===================
Pair   Bank 0 (MY) from  Channel           Bank 1 (R0) from  Centre of its lanes
=====  ================  ================  ================  ===================
0      14.0              22.4 to 36.5      36.5              26.9
1      66.3              74.6 to 88.7      88.7              81.6
2      118.4             126.8 to 140.8    140.8             136.2
=====  ================  ================  ================  ===================

The three pairs are 3 x 30.72 = 92.2 um wide, or 104.2 um with a 2 um halo
on their outer sides, and the gaps between them are about 21.4 um. No gap
beside a macro is narrower than 14 um, which leaves room for the channel
logic and for the 420 or so SRAM nets of each pair. The halo stands on every
side of a macro (``flow/floorplan.tcl``), so the rows in a channel are 10 um
long and those at the outer edges 12 um. Short rows beside a macro can go
without taps on ASAP7, but the flow uses the tap cell as the endcap as well,
so every row segment ends in a tap. The floorplan check
(``scripts/check_floorplan.py``) measures the channel and gap widths and
looks for a tap within 30 um of every point of every row.

The channel holds the write fan-out, the bank mux, the read registers and
the SRAM hold buffers. The SRAM inputs need 50 ps of hold at every corner,
which takes about five buffers per driven input. With the 64 write-mask
pins tied high, each macro has 80 driven inputs, so a channel holds about
800 buffers, or 47 um2 of its 336 um2 of rows.

Pins
----

The north edge carries 303 pins in the order in which the ADC gearbox and
the LDPC decoder present them. Lane ``i`` takes 12 slots, ``adc_data[8i+7:8i]``
and then ``soft_data[4i+3:4i]``, with lane 0 at the west end. The 15 control
pins (``adc_valid``, ``burst_start``, ``burst_end``, ``burst_preamble[6:0]``,
``soft_valid``, ``soft_first``, ``soft_last``, ``clk`` and ``rst_n``) take
the slots between lanes 11 and 12. The pitch is a whole number of M5 tracks,
``floor(163.13 / 303 / 0.048)`` = 11 tracks or 0.528 um (``flow/pins.py``),
so the pins span about 160 um, centred on the die. A lane's 12 pins span 6.3 um of its 6.8 um
column.

The south edge carries the 85 pins of the register port, its clock and
reset in the gap between pairs 0 and 1, and the 19 scan pins in the other
gaps. The supply pins are the M9 straps.

Lane columns and the fold
-------------------------

The 24 lane columns are 163.13 / 24 = 6.8 um wide and follow the pin
order. The input and output registers stand in a band under the north pins.
A block goes from the input register down to the write register in the
channel of its pair in one stage, about 48 um from the band to the channel
mouth. The read registers and the look-ahead register sit in and above the
channel, and stages G1 to SL run north again in the lane columns.

A few wires cross the die, and each has a register stage of its own. They
run east and west on M6.

=================================  =================================================
Wire                               Path
=================================  =================================================
Look-ahead lane                    lane 0 of block n+1 to the east end, about
                                   160 um spread over G1 to W0
Previous-block lanes               lanes 22 and 23 of block n-1 to registers at the
                                   west end, about 150 um
Residual sum                       R1 sum in each third to the R2 root, at most 55 um
Wander and tap broadcast           BC and TB registers in each third
=================================  =================================================

Only the loop roots stand in the middle third, above pair 1: the residual
root and integrator, the NLMS accumulators and tap registers, the estimator
roots with the gain divider, and burst control. The NLMS products and the
power estimate stay at lanes 3, 9, 15 and 21, and the estimator and residual
sums are formed in each third. The register port and register file sit at
the south edge west of pair 1. No third may exceed a density of 60% at
global placement. The flow places for a target density of 60%
(``flow/global_place.tcl``), and a report of the density of each third is
planned. The planning
estimate, with each third 54.4 um wide and 3,583 um2 of rows after a pair
and its halo, is:

=======  ========================================  ======  ==========  ============
Third    Contents (estimate)                       Cells   Cell area   Density
=======  ========================================  ======  ==========  ============
West     lanes 0-7, pair 0 channel, NLMS lane 3,   17,050  1,876 um2   52% (56%)
         register port and file
Middle   lanes 8-15, pair 1 channel, NLMS lanes    18,450  2,030 um2   57% (60%)
         9 and 15, loop roots, burst control
East     lanes 16-23, look-ahead lane, pair 2      14,490  1,594 um2   44% (48%)
         channel, NLMS lane 21
=======  ========================================  ======  ==========  ============

The figures in parentheses add a third of the hold buffers and taps. The
middle third has no margin left in this estimate. If the report shows it
over 60%, move the burst queue, which is in no loop, west of pair 1 first.

Layers and power grid
---------------------

Signals route on M2 to M7 and clocks on M4 to M7 (``flow/floorplan.tcl``).
M8 and M9 carry only power. ``flow/pdn.tcl`` builds the grid:

======  ====================================  ==========  ==========
Layer   Use                                   Width (um)  Pitch (um)
======  ====================================  ==========  ==========
M1, M2  followpins on every row               0.018       0.54
M5      straps                                0.12        5.4
M5      straps over the SRAMs, on their M4    0.12        2.7
        supply rails
M6      straps                                0.288       5.4
M7      straps that join M6 to M8             0.544       10.8
M8      mesh                                  1.6         16.2
M9      mesh and the block's supply pins      1.6         16.2
======  ====================================  ==========  ==========

Static IR drop must stay within 2.5% on each rail. The sign-off check takes
its power at the typical corner, 0.7 V, so the budget is 17.5 mV on VDD and
on VSS. Each SRAM counts 3 mW, or 4.3 mA, and the six draw 25.7 mA. Until the
sign-off power run gives the logic's share, the plan takes 40 mW (57 mA, or
5.3 uA per um2 of rows). With the platform's layer resistances, and M8 at
the sheet resistance of M7, the worst-case drop from an M9 pin to a cell in
the rows is then about:

============================================  ========
Part of the path                              Drop
============================================  ========
Followpins between M5 straps, and their vias  1.0 mV
M5 and M6 straps, and their vias              1.9 mV
M7 and M8 up to the M9 straps                 2.1 mV
Total in the rows                             5.0 mV
============================================  ========

At an SRAM the 4.3 mA enters through three M5 straps and about six M6
crossings, which adds about 2.5 mV, so the planned worst case is about
7.5 mV of the 17.5 mV. The margin covers a logic power up to about three
times the planning figure. The 2.5% belongs to the block alone, and the
chip-level grid that feeds the M9 pins adds its own drop.
