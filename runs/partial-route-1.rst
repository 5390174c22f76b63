Partial-route trials
====================

Route run 5's closing ECO inserted one hold buffer on ``adc_data[52]`` and
routed its two changed nets around the wires of all other nets. The first
pass of that detailed route reached 961,959 markers at 60% and was
stopped, where route run 3's stage had routed the same kind of change with
12,401 markers in its first pass. Two things differed between the
sessions. Both extracted the routed database in the session before the
route, but route run 3's stage routed with the fill removed and put it
back afterwards, while route run 5's put the fill back before the route.

``eco/route_trial.tcl`` repeats that route on route run 5's routed
database (``5_2_route.odb``): the same hold repair on the same parasitics
gives the same buffer and the same two changed nets (``adc_data[52]``,
``net13103``), every other net keeps its wires and loses its guides, and
the detailed route runs its first pass. ``TRIAL_EXTRACT=1`` runs
``extract_parasitics`` in the session first, and ``TRIAL_FILL`` routes
with the fill put back (``kept``) or without it (``removed``). Each trial
ran at 2 or 3 threads beside other runs, so its times are not comparable.

Results
-------

==========================  ===================================  =========================
Session                     First pass                           Outcome
==========================  ===================================  =========================
extracted, fill kept        0 markers at 20%, 591,149 at 30%,    stopped at 80%, 47 GB
                            961,935 at 60%, 1,322,042 at 80%     of memory in use
never extracted, fill kept  25 at 30%, 44 at 60%, 62 at 100%     62 markers (Metal
                                                                 Spacing, 26 on M1 and
                                                                 36 on M2)
never extracted, fill       see below
removed
extracted, fill removed     see below
==========================  ===================================  =========================

The router's lines for the first two::

    extracted, fill kept
        Completing 20% with 0 violations.
        Completing 30% with 591149 violations.
        Completing 60% with 961935 violations.
        Completing 80% with 1322042 violations.

    never extracted, fill kept
        Completing 30% with 25 violations.
        Completing 60% with 44 violations.
        Completing 100% with 62 violations.
    [INFO DRT-0199]   Number of violations = 62.
    Viol/Layer          M1     M2
    Metal Spacing       26     36

The extracted session reproduces route run 5 to within 24 markers at 60%.
The session that never extracted, with the same fill put back the same
way, ends its first pass with 62, of the order of route run 3's. The cause
of the divergence is therefore the extraction in the routing session:
``extract_parasitics`` re-encodes the wires of the database that it reads
(route run 5 record: no stacked via in a DEF written before it, 32,340
after it), and the router then reads wires that it did not draw. The fill
is not the cause.

What follows
------------

The closing ECO stage extracts in a session of its own since route run 5,
and the release 1.1 counter ECO never extracts the database that it
routes. The closing ECO still routes the whole die when a net changes;
whether a partial route from a session that never extracted converges as
route run 3's did was not run to the end.
