Upolu-BRX release 1.1 counter ECO
=================================

Release 1.1 changes one rule of the register file: OVERFLOWS and ERRORS
hold 0xFFFF instead of wrapping (interface, Registers). Every other part
of the block stays as released in 1.0. The change is made as a functional
ECO on the recovered database of release 1.0, so that the placement, the
clock tree and the wires of every untouched net stay as they were signed
off. The RTL, model and testbench of release 1.1 are release 1.0's with
the patches in ``eco/`` applied by ``make release-1-1``.

The logic
---------

Each counter flop is an ``SDFHx1`` whose ``D`` is already the wrapped sum
``(clear ? 0 : count) + events``, forced to 0 in reset, and whose ``QN``
is the inverted count. The ECO keeps that sum and ORs a saturate term into
each ``D``::

    D = sum | saturate

The saturate term is built from signals that settle early in the cycle,
so that only the OR gate lies on the sum's path:

=========  ================================================================
Counter    Saturate term
=========  ================================================================
OVERFLOWS  not reset, event set, count 0xFFFF, and bit 0 of the sum 0
ERRORS     not reset, count bits 15 to 2 all 1, and the sum's bits 1:0
           below the events
=========  ================================================================

OVERFLOWS takes at most one event a cycle. With the count at 0xFFFF and
the event set, bit 0 of the sum is 0 without a clear and 1 with one, so a
clear with an event still gives 1. ERRORS takes up to two events a cycle
by the interface, and the logic holds for three. With bits 15 to 2 set
and no clear, the count has passed 0xFFFF exactly when the two low bits of
the wrapped sum are below the events. With a clear the sum equals the
events, which is never below them. The count bits come from the flops'
``QN``, the events from the ``QN`` of the event flops in the burst
control, and "not reset" from the inverted reset that already drives the
counter bit 0's ``D`` gate.

The cells are mapped by hand to the kit's cells, in RVT except where a
bit's sum leaves too little setup slack for an RVT OR gate:

==========================  =====  ====================================
Cells                       Count  Function
==========================  =====  ====================================
``OR4x1``, ``OR2x2``        8      any inverted count bit set, by group
``NOR3x1``, ``NOR2x1``      4      count full, with the event for
                                   OVERFLOWS
``NOR2x1``, ``XOR2x1``,     4      ERRORS sum below the events
``AO21x1``
``AND3x2``, ``AND4x2``      2      saturate, one for each counter
``OR2x2``                   32     ``sum | saturate`` into each ``D``
**Total**                   **50**
==========================  =====  ====================================

The OR gate of a bit whose sum has under 80 ps of setup slack at SS is
LVT, and under 60 ps SLVT. In route run 6 that made bit 15 of OVERFLOWS
and bits 14 and 15 of ERRORS SLVT, whose sums had 36 to 44 ps.

Nets that the change needs
--------------------------

==========================================  =====
Nets                                        Count
==========================================  =====
Sums, now into an OR gate                   32
New ``D`` nets, OR gate to flop             32
Inverted count bits (OVERFLOWS 16, ERRORS   30
14), with a new load
Event flops' ``QN``, with a new load        3
Inverted reset of each counter              2
New nets inside the saturate logic          18
**Total**                                   **117**
==========================================  =====

These 117 nets are routed again. The route also needs some held nets out
of the way, and each such net is released, routed again with them and
listed by the stage (see Routing). In route run 9 the ECO released 30
nets, each of which changed its wires, so 147 nets changed their wires:
the 117 of the logic and 30 released. The sign-off configuration names
the 30 and allows 147 rerouted nets. Route run 8, whose clock tree stage
mirrored one cell more, also gave 147 (33 released, three back on their
own wires), but 21 of its 30 released nets differ from route run 9's.
Among the 30 of either run is one leaf net of the register tree
(``clknet_leaf_65_clk_regs``), whose buffer and sinks stay as they were.
In route runs 6 and 7 the ECO's earlier forms released 93 nets, 86 of them
with new wires (203 in all), among them three leaf nets and two of the
tree's delay nets.

Which nets are released depends on the wires of the start database, which
differ between rebuilds (see the repeatability notes in the developers'
guide), and on the order of the route's rounds. ``make eco-1-1-released``
(``scripts/released_nets.py``) compares the release 1.1 DEF with the start's
net by net and prints the released nets whose wires changed, in the form
of the configuration's except list, with the count of rerouted nets. A trial of the route's
first version on route run 5's database released 14 nets.

Placement
---------

The new cells go into sites that fill and decap cells give up beside the
counters' flops. Each cell is placed where whole fill cells, next to each
other in one row, add up exactly to its width, nearest the centre of the
cells that it connects to. Only those fill cells are removed, so no new
fill is needed and no other cell of the start database moves. In route
run 6 the 50 cells took the place of 62 fill cells, at most 4.2 um from
their targets.

Routing
-------

The changed nets are routed in a scratch database read from the patched
DEF. Every other signal net there is made special, with its segments,
vias and patches as special wires, so that the router takes them as fixed
shapes and routes only the changed nets. The router's patches come from
the DEF text, since OpenROAD's wire path iterator leaves them out. The
database that the route starts from has never been extracted: a database
that ``extract_parasitics`` has read carries re-encoded wires, and routing
around them diverged (partial-route trials record).

The route works in rounds:

1. An attempt routes the nets with five passes. Where a marker names a
   held net, that net is released and the attempt starts again in a new
   session with it added. A second route in the same session repeated the
   first one's markers exactly, without the released nets.
2. The routed wires are copied into the patched database, with the
   decoder's operations rebuilt from the DEF statements.
3. ``drt::check_drc`` runs on the copy, with every net regular, in boxes
   over every wire of the routed nets, the released ones included, and on
   the start database in the same boxes. The router keeps the LEF's
   spacing to special wires but not its corner spacing rule (the ECO's
   first database in route run 6 failed sign-off on 19 corner spacings
   and three M2.S.6 markers). For a corner spacing between two nets, the
   shorter of the two is routed again (released, if it was held) and the
   other keeps its wires; in the next attempt a routing obstruction over
   the marker's gap, grown by 12 nm on M2 and M3 and by 35 nm above, keeps
   the new route at least the corner spacing from the kept corner in both
   axes, since the router does keep its spacing to an obstruction. The
   obstructions live only in the scratch database. An obstruction that
   the router cannot pass releases the kept net instead, and a pair whose
   obstruction was tried once is treated as any other marker: each held
   net that it names is released and each routed net routed again. The
   routed nets that no marker names are held on their wires in the next
   round, so that each round moves fewer nets.

The stage ends when a round leaves no such marker, after 16 rounds at
most. A marker on one routed net alone is listed and left to the
sign-off's checks.

The boxes are the tiles of a fixed 15 um grid that a routed wire comes
within 1 um of, each grown by 1 um so that a marker on a tile's edge lies
wholly in one box. One box over all the released long nets took 25 GB and
was killed, and route run 6's stage checked only a box around the nets
that the change touches: the sign-off then found 11 corner spacings on
released long nets outside it on the first database and, after two rounds
fed with its markers by hand, 5 on the second, which kept release 1.1
from sign-off. On that second database the grid's check (25 boxes around
207 routed nets, 7.4 minutes for both databases, 3.3 GB at most) found exactly
those 5 corner spacings and the four end-of-line and spacing markers on
``_38254_``, and nothing else. The start's markers are kept per box for
the later rounds, since the grid does not move.

A stage then compares the DEF of the result with the start's DEF, net by
net: every other net must have the start's routing
statements exactly, and every routed net the router's.

Keeping the wires of the nets that only gained a load, so that the router
would add a branch to them, was tried on route run 5's database and
dropped: the markers stayed on the same pairs of nets after their
neighbours were released.

Timing
------

The OR gate adds 20 to 40 ps to its bit's sum, and the bits with the least
slack run through the clear decode. A released clock leaf net also moves
the clock of the flops on it, so paths elsewhere can lose a few
picoseconds. After the route, a Vt step swaps, on each setup path at SS
under 10.5 ps, the cell nearest the endpoint that has a faster flavour
(RVT to LVT, LVT to SLVT), flops and the clock tree excepted. A swap keeps
every pin and wire, so the extraction stands. On route run 6's first database it took setup
at SS from 4.8 to 10.8 ps with nine swaps: four on the clear decode of
ERRORS and OVERFLOWS (two repair buffers to SLVT, a hold buffer from RVT
to LVT and an ``OR3x1`` to SLVT) and five repair buffers to LVT on FFE
paths. Hold stayed at 4.6 ps at FF.

In route run 9 the whole stage, from the patch to the GDS, took 3,370 s
(56 minutes) at eight threads, 2,932 s of it in the route's six rounds
(19, 11, 7, 6, 1 and 0 new markers), each a route attempt or two in a
fresh session that reads the 60,400 held nets as special wires (130 to
490 s an attempt) and the check of its boxes on both databases. The Vt
step swapped six cells and took setup at SS from 1.2 to 10.7 ps, with hold
at 4.7 ps at FF. On the same machine in the same run, the flow's detailed
route of the whole die took 2,777 s, so the ECO's route is no faster than
routing the whole die; what it gains is that every other net keeps its
signed-off wires. Route run 8's stage took 1,769 s (29.5 minutes) on a
machine on which the flow's detailed route took 1,157 s. The closing ECO's
route branch, which routes the whole die again after a change, took 73 to
87 minutes in route run 6 (route run 6 record).

Earlier forms of the stage took longer and did not all converge. In route
run 6 the route took three rounds over all its nets (about 50 minutes at
eight threads beside two sign-off runs), four more rounds holding the clean
nets (22 minutes) and three rounds fed with the sign-off's markers by hand
(15 minutes). In route run 7 the rounds with the grid check but without
the keep-outs failed after eight rounds (about 65 minutes). In route run
8, at the commit before the keep-out fix, the stage failed after 16 rounds
on one pair of nets (route run 8 record).

Running it
----------

``make eco-1-1`` runs the stages in ``build/upolu_brx_1_1``:

============  =====================================================
Stage         Work
============  =====================================================
8_1_patch     add, connect and place the cells, unroute the changed
              nets
8_2_route     route the changed nets around the held wires, copy
              them into the patched database and check them, in
              rounds
8_4_compare   compare every net's routing with the start's or the
              router's
8_5_extract   extract in a session of its own
8_6_timing    mend setup by Vt, time at SS and FF, write the
              netlist, fail under the margins
8_7_def,      stream the GDS
8_8_gds
============  =====================================================

The timing stage fails if setup at SS is under the leakage recovery's
10 ps, hold at SS or FF under the closing ECO's 1.5 ps, or any pin breaks
a slew, capacitance or fanout limit. ``make eco-1-1-targets`` holds the
database to the RVT floor and the other targets, and
``signoff/upolu_brx_1_1.toml`` signs it off against the patched RTL.
