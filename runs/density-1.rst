Density of the middle third: placement trials
=============================================

Route run 4 routed the middle third to 60.1%, over the 60% that the
floorplan allows each third. This record finds where the middle third
fills, tries a partial placement blockage over it, and gives the setting
that the flow took (commit 143d011). Densities are those of
``flow/density.tcl``: cell area, taps included, over the row area of each
third of 61.398 um.

Where the middle third fills
----------------------------

Route run 4, from its stage logs and, for the routed database, from the
target report:

=====================  ======  ======  ======
Stage                  West    Middle  East
=====================  ======  ======  ======
global placement       52.8%   54.3%   50.8%
placement              54.9%   56.7%   53.1%
clock tree             56.7%   58.9%   54.9%
global route, routed   57.6%   60.1%   55.9%
=====================  ======  ======  ======

The middle third starts 1.5 points over the west after global placement
and gains 5.8 points to the sides' 4.8 and 5.1 from the repair, the clock
tree and the hold buffers. A count of the routed database by cell kind
(instance name prefixes of the repair, hold and tree buffers) gave, in um2:

=================  ======  ======  ======
Kind               West    Middle  East
=================  ======  ======  ======
logic and flops    2,500   2,583   2,403
repair buffers     113     137     123
hold buffers       85      101     89
clock tree         25      29      22
taps               32      22      35
=================  ======  ======  ======

The loop roots that the plan puts in the middle third draw more buffers
of every kind. The placer sees one target density of 60% for the whole
core and stops spreading once no bin is over it, so nothing moves cells out
of the middle third before the buffers arrive.

Trials
------

A partial blockage (``dbBlockage`` with a maximum density) over the middle
third's full height, present only during ``global_placement``, makes the
placer treat that share of the third's sites as taken. Each trial ran the
committed flow from the frozen floorplan of the working build at four
threads, with only the blockage's maximum density changed:

==========  ==================  ==================  ==================  ==================
Blocked     Global placement    Placement           Clock tree          Global route
==========  ==================  ==================  ==================  ==================
12%         55.1, 48.1, 54.7    57.4, 50.5, 57.2    59.1, 52.7, 58.9    not run
20%         56.6, 44.7, 56.6    58.9, 47.0, 59.1    stopped             not run
3%          53.3, 52.2, 52.4    55.5, 54.6, 54.7    57.4, 56.8, 56.6    58.3, 57.8, 57.5
==========  ==================  ==================  ==================  ==================

Figures are west, middle and east in percent. Twelve percent moved six
points to the sides and filled them to 59% at the clock tree, with the
global route still to add about a point. Three percent, chosen by scaling
that response to the 1.5 points that the middle third stood over the west,
balanced the thirds within 0.8 points at global route.

Timing of the 3% trial: placement -0.6 ps at SS, the clock tree stage
-20.8 ps (route run 4: -19.2 ps), and global route, with the 10 ps setup
margin that the same commit added to ``flow/global_route.tcl``, +6.4 ps
setup at SS and +14.0 ps hold at FF, slew and capacitance 20.3% and 35.1%
inside their limits. The trial was not routed in detail; the clean run
that follows it is the run of record for the routed densities.
