Route run 7
===========

Route run 7 routes the release 1.1 counter ECO until no corner spacing is
left, in route run 6's clone. Release 1.0's closed and recovered
databases are route run 6's, which that run built from a fresh clone and
signed off; none of their inputs changed, so ``make`` reused them by
content. Every run here used eight threads.

What ran
--------

1. The ECO's check was changed to boxes on a fixed 15 um grid over every
   wire of the routed nets, released ones included (commit d1f2eaa). On
   route run 6's last spliced database it checked 25 boxes around 207
   routed nets in 7.4 minutes for both databases and found exactly the
   five corner spacings that route run 6's sign-off had failed on, and
   the four end-of-line and spacing markers on ``_38254_`` alone, which
   the stage leaves to the sign-off::

       Corner Spacing _02720_ _44511_ (90.6660, 39.0050) - (90.6840, 39.0050) on Layer M3
       Corner Spacing _03382_ net8567 (113.9990, 41.1300) - (114.0020, 41.1480) on Layer M2
       Corner Spacing _32901_ _38482_ (102.5820, 41.5180) - (102.6000, 41.5210) on Layer M3
       Corner Spacing _39218_ _39239_ (128.0030, 43.5960) - (128.0060, 43.6140) on Layer M2
       Corner Spacing clknet_leaf_41_u_datapath.estimator.divider.training_clk net8712 ... on Layer M3

2. ``make eco-1-1`` at d1f2eaa reran the counter ECO from its first
   stage. Each round released every held net that a new marker named.
   The eight rounds left 25, 25, 17, 5, 8, 4, 1 and 3 markers missing
   from the start (single-net ones included), and the stage failed after
   eight rounds, about 65 minutes in. Released long nets, such as
   ``_03918_`` across 93 to 106 um, broke the rule again along their new
   wires.
3. With 16 rounds allowed (commit 6b5740e), ``counters_route.py resume``
   went on by hand from that state: rounds 9 to 13 left 3, 7, 7, 9 and 11
   markers, and the run was stopped as not converging.
4. Two other ways were tried on route run 6's last database and dropped:

   - Routing the routed net of each marker again, off a routing
     obstruction at the held corner: one round took the five markers to
     13, since the routed side included long nets (``_39218_``, 55 um,
     and ``_32901_``, 65 um), whose new wires broke the rule elsewhere.
   - Routing the marked nets in a regular session, every other net on
     its wires without guides, so that the router sees every rule: its
     first pass over the whole die took 14 minutes at six threads and
     18 GB and left 149 markers, 35 of them shorts. It was stopped.

5. The stage now routes the shorter net of each corner spacing again,
   releasing it if it was held, off an obstruction at the other net's
   corner (commit ffbba5c). Run by hand on route run 6's last stage state
   with the committed step commands, the first round took the five
   markers to one (``_38482_`` and ``net11787``), releasing
   ``_03382_``, ``_38482_`` and ``_39239_``, and the second left none but
   the four on ``_38254_``. Each round took about eight minutes.
6. Compare, extraction, Vt mending and the GDS followed by hand with the
   stage's commands: 60,301 nets keep the start's wires and 210 carry the
   route's. The Vt step swapped eight cells and took setup at SS from 4.6
   to 10.6 ps; hold stayed at 4.6 ps at FF. The ECO released 93 held
   nets in all, of which 86 changed their wires, so 203 nets were
   rerouted: 117 for the logic and 86 released.
7. ``make scan-flush`` passed on the new database (nine chains, 6,243
   flops) and the target report passed (RVT 81.33%, SLVT 0.26%, density
   58.3, 57.9 and 57.5%).
8. The configuration was brought to the 86 released nets (commit
   5d7b469) and ``signoff run signoff/upolu_brx_1_1.toml --record`` ran
   on the new database: SIGNOFF PASS, 29 checks, among them ``routing``,
   ``drc``, ``frozen`` (cells_moved 0, cells_added 50, cells_resized 8,
   nets_rerouted 203), ``equiv``, ``rtl``, ``gatesim`` and ``mutants``
   (90% and 95%). Setup +10.6 ps at SS, hold +4.6 ps at FF, IR drop
   1.71%, workload power 78.45 mW, wire length 280,457 um.
9. ``signoff run signoff/upolu_brx_1_1.toml --release``, in a folder of
   its own after the recorded run: SIGNOFF PASS, 30 checks.

10. A repeat of the stage: ``make eco-1-1`` at commit ffbba5c, with the
    keep-out rule from its first round, in a fresh clone whose ``build/``
    held copies of route run 6's closed and recovered databases. Its
    rounds one to five left 25, 19, 10, 5 and 4 new markers, and rounds
    seven to nine 2, 1 and 3 (the sixth round's count was not kept). It
    had not converged after nine rounds when the
    machine was shut down and the run ended; which nets it released was
    not kept.

What it means
-------------

The release 1.1 database comes from route run 6's stage history and two
rounds of the new rule run by hand, so it is not what a fresh ``make
eco-1-1`` writes: that reruns the stage with the new rule from the start
and can release other nets than the 86 that the configuration names.
The repeat in item 10 shows that a fresh run of the stage, from the same
start, does not converge as quickly as the two hand-run rounds did, and
that it was not seen to converge.
