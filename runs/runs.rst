Upolu-BRX runs
==============

Each row is one flow run that decided something. Slack is at SS for setup
and at FF for hold, with 5% OCV and the specification's uncertainty. The
records beside this file give the paths, the diagnosis and the fix.

=================  ==========  ===========  ===========  ==========  ==========  ==========  ================  =====
Run                Stage       WNS (ps)     TNS (ps)     Hold (ps)   Overflow    DRC         Area (um2)        TAPS
=================  ==========  ===========  ===========  ==========  ==========  ==========  ================  =====
placement run 1    placement   -238.2       -33,042.5    -0.2        not run     not run     8,575 (56%)       3
placement run 2    placement   +1.0         0.0          -2.6        not run     not run     9,583 (56%)       4
route run 1        sign-off    +15.5        0.0          -4.8        0           0           8,130 (58.2%)     4
route run 2        sign-off    +19.0        0.0          +3.3        0           0           8,209 (58.7%)     4
=================  ==========  ===========  ===========  ==========  ==========  ==========  ================  =====

Placement runs give hold with ideal clocks, before any hold repair. Route
runs give the sign-off's figures on extracted wires: DRC counts the
router's markers and the deck's rules beyond a stock block's, and area is
the cell area without fill, decap and taps, with the utilization of cells,
taps and SRAMs over the core.

Beside the runs, these records hold checks of the project's own scripts:
``gds-checks.rst``, ``scan-flush.rst``, ``targets-checks.rst`` and
``ci-checks.rst``.
