Route run 8
===========

Route run 8 is a clean run of ``make signoff SIGNOFF_ARGS=--record`` at
commit 68d7f6a, in a fresh clone with ``build/`` linked to an empty folder
on a newly laid machine, at eight threads. It took 7,588 s (126 minutes)
and failed, since the counter ECO stage did not converge.

What ran
--------

1. Release 1.0's closed and recovered databases were built from the
   committed files. Stage times: synthesis 44 s, global placement 274 s,
   clock tree 134 s, global route 443 s, detailed route 1,157 s, closing
   ECO 147 s, final 72 s, GDS 36 s, leakage recovery 560 s. The clock tree
   stage mirrored 21,070 cells (HPWL after 241,636.1 um), global route
   gave setup +6.4 ps at SS and hold +14.0 ps at FF, and the recorded
   sign-off figures of both configurations came out equal to route run
   6's in every row of ``signoff.csv`` (setup +25.2 and +10.0 ps, hold
   +2.3 and +4.4 ps, 279,980 um of wire), so this rebuild repeated route
   run 6.
2. ``signoff run signoff/upolu_brx.toml --record``: SIGNOFF PASS, 28
   checks. ``signoff run signoff/upolu_brx_leakage.toml --record``:
   SIGNOFF PASS, 29 checks.
3. ``make eco-1-1`` (commit 68d7f6a's stage, keep-out rule from the first
   round, 16 rounds) left 25, 19, 10, 5, 4, 2, 1, 3, 3, 2, 1, 1, 1, 1, 1
   and 1 new markers in its rounds and failed after the sixteenth. The
   failed step wrote no time; the run's total less the logged times of
   the other steps leaves about an hour for it. The last six rounds met
   the same marker::

       Corner Spacing _32901_ _39235_ (87.4720, 40.1220) - (87.4800, 40.1400) on Layer M2, routed nets only
       ECO: _39235_ is routed again off the corner of _32901_
       ECO: 28 keep-outs at held corners
       ECO: 2 markers after 5 passes
       ECO: the keep-out at _32901_ blocks the route
       ECO: _32901_ blocks the route and is released

   Both nets are routed ones. The keep-out at ``_32901_`` blocked the
   route of ``_39235_``, so the stage dropped it and released
   ``_32901_``; but ``_32901_`` was a routed net held on its last wires,
   which a release does not route again, and dropping the keep-out also
   dropped the record that the pair had been tried. The next round routed
   ``_39235_`` alone without the keep-out, and the same corner spacing
   came back.
4. ``signoff run signoff/upolu_brx_1_1.toml --record`` then had no
   release 1.1 database: SIGNOFF FAIL, 6 checks passed and 24 failed for
   want of the files. The scan flush passed on the closed and recovered
   databases (nine chains, 6,243 flops each) and failed on release 1.1
   for want of its database; the four-state check, both target reports,
   the Vt report and the views passed.
5. A fault of the flow showed up: the failed route step left the
   spliced database of its last round, and ``make eco-1-1-targets``, run
   later by ``make signoff``, took it as done and extracted and timed it.
   That target report describes a database with a corner spacing left,
   and is not a release 1.1 figure.

What changed
------------

Commit 69b8584: a keep-out that blocks the route of a net now routes the
kept net again where it is a routed net held on its wires (a held net is
released as before); every pair whose keep-out was tried is kept in a
file of its own, so a pair met again falls back to routing both nets
again; the route step removes its spliced database when it fails; and the
Makefile deletes the output of any failed step (``.DELETE_ON_ERROR``).

``make eco-1-1`` at 69b8584 then ran in the same clone, on route run 8's
recovered database, whose inputs had not changed. It was clean after six
rounds (25, 19, 11, 4, 2 and 0 new markers; the first round's blocked
keep-out routed ``_32901_`` again) and took 1,769 s (29.5 minutes) for the
whole stage, against about 87 minutes for a whole-die route. It routed
150 nets, the 117 of the logic and 33 released ones, two of which came
back on their old wires; 60,361 nets kept the start's wires. Eight Vt
swaps took setup at SS from 5.2 to 10.5 ps; hold at FF is 4.4 ps. The
release 1.1 configuration was brought to the 31 released nets whose DEF
text changed (commit b4e5e89); its first sign-off run found that
``_41775_`` matched no change in the ``frozen`` check and was stopped, and
the configuration now names 30 released nets and allows 147 rerouted
nets (commit c59d851).

``signoff run signoff/upolu_brx_1_1.toml --record`` at c59d851 on that
database: SIGNOFF PASS, 29 checks, among them ``frozen`` (cells_moved 0,
cells_added 50, cells_resized 8, nets_rerouted 147), ``routing``,
``drc``, ``equiv``, ``rtl``, ``gatesim`` and ``mutants``. Setup +10.5 ps
at SS, hold +5.3 ps at FF, IR drop 1.71%, workload power 78.45 mW, wire
length 280,446 um. ``make scan-flush`` passed on it (nine chains, 6,243
flops) and ``make eco-1-1-targets`` passed (RVT 81.33%, SLVT 0.26%,
density 58.3, 57.9 and 57.5%).

``signoff run signoff/upolu_brx_1_1.toml --release`` at c59d851, in a folder
of its own after the recorded run: SIGNOFF PASS, 30 checks.
