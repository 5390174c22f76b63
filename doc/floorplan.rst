Upolu-BRX floorplan and power plan
==================================

Upolu-BRX is a flat macro of 188.514 by 96.660 um. Samples enter and soft
values leave on the north edge, the six SRAMs of the burst buffer stand along
the south edge, and the datapath runs down to the SRAMs and back up through
24 lane columns, so it folds once. Where a flow script fixes a number, this
page gives the figure that the script printed in placement run 2, the first
run of the current RTL with four equalizer taps, and names the script.
Figures that the flow does not fix yet are planning estimates and are marked
as such. The first routed run replaces them.

Size and outline
----------------

The core is frozen with the RTL at 3,411 sites by 342 rows, 184.194 x
92.340 um, and ``flow/floorplan.tcl`` sets it as fixed numbers. Placement
run 2 sized it from the synthesized netlist at 54% utilization: the cell
area, counting each DFFHQNx1 at the size of the SDFHx1 that replaces it,
plus the SRAMs, divided by 0.54, as a rectangle of about 2:1 with a whole
number of sites across and an even number of rows, so that the followpins
pair up. Sized again by the same rule after the RTL change that removed
two merged register pairs, the core came out one site narrower (route
run 4) and missed the outline frozen with the RTL, so the script no longer
sizes it. It still prints the netlist's utilization of the frozen core.
For the RTL of placement run 2 the sizing printed:

======================================  ======================  ==============
Item                                    Count                   Area (um2)
======================================  ======================  ==============
Standard cells after synthesis          52,552                  7,470.4
Scan flops among them (SDFHx1)          6,246 at 0.3645 um2     2,276.7
SRAMs, 8.36 x 33.6 um                   6 at 280.9 um2          1,685.4
Cells and SRAMs                                                 9,155.8
Core at 54%                                                     16,955.1
Core on the site grid                   3,411 sites x 342       17,008.5
                                        rows, 184.194 x 92.340
======================================  ======================  ==============

The script counts 52,558 instances, the six SRAMs among them. The width is
the square root of 2 x 16,955.1, or 184.15 um, rounded up to 3,411 sites of
0.054 um. The height is 16,955.1 / 184.194 = 92.05 um, rounded up to 171 row
pairs of 0.54 um. The rounding leaves a utilization of 53.83% and an aspect
of 1.995. With three taps, in placement run 1, the same rule gave 46,149
cells and a core of 174.852 x 87.480 um.

The die adds a margin of 2.16 um on each side, which is eight rows and 45 M4
tracks, so that an SRAM standing on the core's south edge has its M4 pins on
track. The die is 188.514 x 96.660 um, and the core runs from (2.160, 2.160)
to (186.354, 94.500) um.

The taps and endcaps, one ``TAPCELL_ASAP7_75t_R`` of 0.029 um2 each, come to
742 and 2,268 cells in placement run 2, or 87.8 um2 and half a point of
utilization. The hold and repair buffers that the flow adds after synthesis
are still an estimate. At 4,000 to 6,000 HB1xp67 cells of 0.058 um2, or 233
to 350 um2, they add 1.4 to 2.1 points.

SRAM macros
-----------

The ring uses six ``fakeregfile_128x64`` macros of 8.36 x 33.6 um with all
their signal and supply pins on the west edge on M4. Column ``j`` holds
lanes ``8j`` to ``8j+7`` and forms pair ``j``, with bank 0 on the west side of
the pair, mirrored (MY) so that its pins face east, and bank 1 on the east
side in R0. Both pin edges therefore face one channel, and every macro sits
flush with the south edge of the core. Bank 1 stands 415 sites, or 22.410
um, east of bank 0, the fewest whole sites that leave 14 um between them,
so the channel is 14.050 um wide.

``flow/macros.tcl`` centres pair ``j`` under the north pins of its eight
lanes, counting whole sites from the core's west edge, and would move an
outer pair inwards if less than 14 um remained to the core edge. It prints
every position in die coordinates, from the die's west edge, which lies
2.16 um west of the core's. In placement run 2 the pairs stand as follows:

=====  ===========  ==================  ===========  ===========  ===================
Pair   Bank 0 (MY)  Channel             Bank 1 (R0)  Pair centre  Centre of its lanes
=====  ===========  ==================  ===========  ===========  ===================
0      19.278       27.638 to 41.688    41.688       34.663       34.641
1      78.894       87.254 to 101.304   101.304      94.279       94.257
2      138.510      146.870 to 160.920  160.920      153.895      153.873
=====  ===========  ==================  ===========  ===========  ===================

Each pair stands 0.022 um east of the centre of its lanes, which is the
rounding to whole sites, and neither outer pair had to move. Each pair is
22.410 + 8.36 = 30.770 um wide, so the three take 92.31 um. The gaps between
the pairs are 28.846 um, and the outer gaps 17.118 um at the west core edge
and 17.074 um at the east. No gap beside a macro is narrower than 14 um,
which leaves room for the channel logic and for the 420 or so SRAM nets of
each pair (an estimate). The halo of 2 um stands on every side of a macro
(``flow/floorplan.tcl``), so the rows in a channel are about 10 um long,
those at the outer edges about 15 um and those between the pairs about
25 um. Short rows beside a macro can go without taps on ASAP7, but the flow
uses the tap cell as the endcap as well, so every row segment ends in a tap.
The floorplan check (``scripts/check_floorplan.py``) measures the channel and
gap widths and looks for a tap within 30 um of every point of every row.

The channel holds the write fan-out, the bank mux, the read registers and
the SRAM hold buffers. The SRAM inputs need 50 ps of hold at every corner,
which by estimate takes about five buffers per driven input. With the 64
write-mask pins tied high, each macro has 80 driven inputs, so a channel
holds about 800 buffers, or 47 um2 of its 356 um2 or so of rows.

Pins
----

``flow/pins.py`` places every signal pin on M5, four tracks long. The north
edge carries 303 pins in the order in which the ADC gearbox and the LDPC
decoder present them. Lane ``i`` takes 12 slots, ``adc_data[8i+7:8i]`` and
then ``soft_data[4i+3:4i]``, with lane 0 at the west end. The 15 control pins
(``adc_valid``, ``burst_start``, ``burst_end``, ``burst_preamble[6:0]``,
``clk``, ``rst_n``, ``soft_valid``, ``soft_first`` and ``soft_last``) take
the slots between lanes 11 and 12. The pitch is a whole number of M5 tracks
over the core width, ``floor(184.194 / 303 / 0.048)`` = 12 tracks or
0.576 um, so the pins run from 7.260 to 181.212 um, centred on the die. A
lane takes 12 x 0.576 = 6.912 um of the edge, and its 12 pins span 6.336 um.

The south edge carries 104 pins in the four gaps outside the channels, which
stay free for the SRAM wiring. ``flow/pins.py`` centres each group in its gap
less the 2 um halo, at the widest whole number of tracks that fits. In
placement run 2 the groups stand as follows, in um from the die's west edge:

================  =====================================  =====  ===================  ==================
Gap               Group                                  Pins   Span                 Pitch
================  =====================================  =====  ===================  ==================
2.16 to 19.28     ``scan_in`` and ``scan_out`` of        6      5.340 to 16.140      2.160 (45 tracks)
                  chains 0 to 2
50.05 to 78.89    register port with ``reg_clk`` and     85     52.380 to 76.572     0.288 (6 tracks)
                  ``reg_rst_n``
109.66 to 138.51  chains 3 to 5, ``scan_en``, chain 8    9      113.148 to 135.036   2.736 (57 tracks)
169.28 to 186.35  chains 6 and 7                         4      172.908 to 182.700   3.264 (68 tracks)
================  =====================================  =====  ===================  ==================

Each chain puts its ``scan_in`` pin just west of its ``scan_out`` pin. The
supply pins are the M9 straps.

Lane columns and the fold
-------------------------

The plan gives each lane a column 6.912 um wide under its 12 pins, in pin
order, with the 8.64 um of the control pins between lanes 11 and 12. The
flow sets no regions, so the columns are the placer's result and not a
constraint. The input and output registers stand in a band under the north
pins. A block goes from the input register down to the write register in
the channel of its pair in one stage, about 59 um from the north core edge
to the channel mouth. The read registers and the look-ahead register sit in
and above the channel, and stages G1 to SL run north again in the lane
columns.

A few wires cross the die, and each has a register stage of its own. They
run east and west on M6. Their lengths are estimates from the pin positions:

=================================  =================================================
Wire                               Path
=================================  =================================================
Look-ahead lane                    lane 0 of block n+1 to the east end, about
                                   175 um spread over G1 to W0
Previous-block lanes               lanes 22 and 23 of block n-1 to registers at the
                                   west end, about 165 um
Residual sum                       R1 sum in each third to the R2 root, about 61 um
Wander and tap broadcast           BC and TB registers in each third
=================================  =================================================

Density by thirds
-----------------

Only the loop roots stand in the middle third, above pair 1: the residual
root and integrator, the NLMS accumulators and tap registers, the estimator
roots with the gain divider, and burst control. The NLMS products and the
power estimate stay at lanes 3, 9, 15 and 21, and the estimator and residual
sums are formed in each third. The register port and register file sit at
the south edge west of pair 1.

No third may exceed a density of 60% at global placement, and the target
report holds the routed database to the same bar. The flow places for a
target density of 60% (``flow/global_place.tcl``), with a partial blockage
that takes 3% of the middle third's sites for the duration of global
placement. The middle third draws more repair, hold and tree buffers than
the sides, and without the blockage route run 4 routed it to 60.1%; the
trials that set the 3% are in the run records (density trials).
``flow/density.tcl``
splits the core into thirds of 61.398 um, counts each cell in the third that
holds its centre and divides by the rows of that third. The flow runs it
after global placement and again after placement. Placement run 2 gave:

=======  ==========================================  =========  ===================  ===================
Third    Contents (plan)                             Rows       Global placement     Placement
=======  ==========================================  =========  ===================  ===================
West     lanes 0-7, pair 0 channel, NLMS lane 3,     4,784 um2  52.6% (2,517 um2)    54.9% (2,626 um2)
         register port and file
Middle   lanes 8-15, pair 1 channel, NLMS lanes      4,784 um2  53.6% (2,566 um2)    56.1% (2,683 um2)
         9 and 15, loop roots, burst control
East     lanes 16-23, look-ahead lane, pair 2        4,784 um2  51.7% (2,475 um2)    54.1% (2,588 um2)
         channel, NLMS lane 21
=======  ==========================================  =========  ===================  ===================

Each third holds one pair, so the rows come to the same 4,784 um2 in each.
The table is placement run 2's, before the flow repaired hold and built the
clock tree. Those add more to the middle third than to the sides: in route
run 4, without the blockage, it grew from 54.3% at global placement to
60.1% routed. Route run 5, with the blockage, gave (west, middle, east):

=====================  ======  ======  ======
Stage                  West    Middle  East
=====================  ======  ======  ======
global placement       53.3%   52.2%   52.4%
placement              55.5%   54.6%   54.7%
clock tree             57.4%   56.8%   56.6%
routed, final          58.3%   57.8%   57.5%
=====================  ======  ======  ======

The routed figures are the target report's on the closed database. No
block had to move; if a later run puts a third over 60%, move the burst
queue, which is in no loop, west of pair 1 first.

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
on VSS. The figures below are the planning estimates made before the first
sign-off. Each SRAM counts 3 mW, or 4.3 mA, and the six draw
25.7 mA. Until the sign-off power run gives the logic's share, the plan takes
40 mW, or 57 mA. With the platform's layer resistances, and M8 at the sheet
resistance of M7, the worst-case drop from an M9 pin to a cell in the rows is
then about:

============================================  ========
Part of the path                              Drop
============================================  ========
Followpins between M5 straps, and their vias  1.0 mV
M5 and M6 straps, and their vias              1.9 mV
M7 and M8 up to the M9 straps                 2.1 mV
Total in the rows                             5.0 mV
============================================  ========

These drops were worked at 5.3 uA per um2 of rows, the current density of
the first size estimate. The core of placement run 2 spreads the same 57 mA
over 14,352 um2 of rows, 4.0 uA per um2, so they err high.

At an SRAM the 4.3 mA enters through three M5 straps and about six M6
crossings, which adds about 2.5 mV, so the planned worst case is about
7.5 mV of the 17.5 mV. The margin covers a logic power up to about three
times the planning figure. The 2.5% belongs to the block alone, and the
chip-level grid that feeds the M9 pins adds its own drop.

The sign-off's IR-drop check on route run 1 measured 12.0 mV, 1.71% of the
supply, at 79.5 mW in all. Its power comes from the workload run on the
routed netlist, and it gives the SRAMs 53.1 mW of internal power from their
Liberty view, well above the plan's 18 mW. The drop thus rests on the
SRAM's typical-only view and is an estimate for the SRAM share. It is 1.6
times the planned worst case, and still within the 17.5 mV budget.
