Repeatability of the flow
=========================

Route run 6 (``route-6.rst``) rebuilt release 1.0's two databases from a
fresh clone at eight threads, from the same committed files as route run
5. Its figures differ from route run 5's after the detailed route, while
an earlier clean run of commit cf2ff3f gave exactly route run 6's figures
(setup +25.2 ps, hold +2.3 ps, recovered setup +10.0 ps and hold +4.4 ps,
81.33% RVT, 279,980 um of wire).

Where the runs part
-------------------

Each stage's database was compared between route runs 5 and 6 by its
SHA-256 and, where that differed, by its DEF:

================  ================================================
Stage             Route run 6 against route run 5
================  ================================================
``1_synth.v``     same bytes
``2_floorplan``   same bytes (and its two steps)
``3_1_global``    same bytes
``3_2_scan``      same bytes
``3_place``       same bytes
``4_cts``         one cell differs: ``_70347_`` (``OA22x2``) is N in
                  route run 5 and FN in route run 6
``5_1_grt``       differs; its setup and hold figures are equal to
                  the tenth of a picosecond (+6.4 ps, +14.0 ps)
``5_2_route``     differs: 280,032 against 279,980 um of wire,
                  12,926 against 12,667 markers after the first pass
================  ================================================

The two clock tree logs are equal line by line, repair included, up to
``optimize_mirroring``, which then reports::

    route run 5   [INFO DPL-0020] Mirrored 21069 instances
                  [INFO DPL-0022] HPWL after           241636.5 u
    route run 6   [INFO DPL-0020] Mirrored 21070 instances
                  [INFO DPL-0022] HPWL after           241636.1 u

The only step that gave different results from equal inputs is therefore
the mirroring at the end of the clock tree stage. It flipped one cell more
in route run 6. Every later stage works from that database, and the
detailed route, whose search depends on every pin position, spreads the
difference over the die.

Why
---

OpenROAD's ``optimize_mirroring`` keeps its net boxes in a map keyed by
the net's address, sorts them by wirelength alone with a sort that is not
stable, and mirrors greedily in that order. Nets of equal wirelength are
then taken in an order that follows where the nets lie in memory. The
kit's OpenROAD (26Q2) has this step, and OpenROAD has since changed it to
break ties by net id (pull request 10573, "dpl: make optimize_mirroring
deterministic").

``scripts/repeat_mirroring.sh`` mirrored one unmirrored clock tree
database (written just before ``optimize_mirroring`` by a copy of the
stage at four threads) twelve times in fresh sessions at eight threads,
six with address-space randomization and six with it off (``setarch
-R``). All twelve gave the same result, 21,069 cells mirrored. A fresh
session reads the database in one thread, so its nets lie in memory in
the same order every time. In the clock tree stage the nets are created
and moved by multithreaded steps before the mirroring, and their order in
memory then differs between runs, which a fresh session does not show.
That explanation rests on the code's description and on the logs above;
the memory order inside the stage was not traced.

What can move between rebuilds
------------------------------

The flow stays as it is, since release 1.0's databases must rebuild from
it. Three full runs from the same files have given two outcomes:

=============================  ============  ============  ==============
Figure                         Route run 5   Route run 6   Clean run of
                                                           cf2ff3f
=============================  ============  ============  ==============
Mirrored in the tree stage     21,069        21,070        not read
Setup at SS, closed            +25.6 ps      +25.2 ps      +25.2 ps
Hold at FF, closed             +3.3 ps       +2.3 ps       +2.3 ps
Closing ECO hold mending       -0.7 ps,      -0.9 ps,      not read
                               one swap      one swap
Setup at SS, recovered         +10.5 ps      +10.0 ps      +10.0 ps
Hold at FF, recovered          +4.3 ps       +4.4 ps       +4.4 ps
RVT after recovery             81.26%        81.33%        81.33%
Wire length                    280,033 um    279,980 um    279,980 um
Workload power, closed         79.44 mW      79.45 mW      79.4 mW
=============================  ============  ============  ==============

Everything before the clock tree stage repeats exactly. From the clock
tree on, expect setup to move by about half a picosecond, hold at FF by
about one picosecond, the RVT share by a tenth of a percent, and the wire
length by about 50 um. The closing ECO acts on hold misses of the order of
a picosecond, so it can mend a different path, or none. The release 1.1
counter ECO releases held nets by their wires, so a rebuild can release
other nets than those that its sign-off configuration names, and its
``frozen`` check then fails on them until they are named (route run 8
released 30 nets and route run 9 another 30, nine of them the same;
``make eco-1-1-released`` lists them). Figures in the documents
name the run that made them.

Not done
--------

Making the stage repeat would take the mirroring out of the stage into a
session of its own, or an OpenROAD with the tie-break. Either changes the
flow of release 1.0 and was not done. How often each outcome comes up was
not measured.

Later rebuilds
--------------

Route run 8, a fresh clone on a newly laid machine, mirrored 21,070 cells
and repeated route run 6 in every recorded figure. Route run 9, another
fresh clone on another newly laid machine, mirrored 21,069 cells (HPWL
after 241,636.5 um) and repeated route run 5 in the figures that its record gives
(setup +25.6 and +10.5 ps, hold +3.3 and +4.3 ps, 280,033 um). So far the
two outcomes have each come up twice in four full runs.
