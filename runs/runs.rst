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
route run 3        sign-off    +6.5         0.0          -2.1        0           0           not run           4
route run 4        sign-off    +1.9         0.0          +5.9        0           0           8,210 (58.7%)     4
route run 5        sign-off    +25.6        0.0          +3.3        0           0           8,218 (58.7%)     4
route run 6        sign-off    +25.2        0.0          +2.3        0           0           8,218 (58.7%)     4
route run 8        sign-off    +25.2        0.0          +2.3        0           0           8,218 (58.7%)     4
route run 10       sign-off    +23.5        0.0          +5.8        0           0           8,225 (58.8%)     4
route run 11       sign-off    +17.9        0.0          +4.0        0           0           8,286 (58.6%)     4
=================  ==========  ===========  ===========  ==========  ==========  ==========  ================  =====

Placement runs give hold with ideal clocks, before any hold repair. Route
runs give the sign-off's figures on extracted wires: DRC counts the
router's markers and the deck's rules beyond a stock block's, and area is
the cell area without fill, decap and taps, with the utilization of cells,
taps and SRAMs over the core.

Route run 3 (``route-3.rst``) was judged by the sign-off's ``slack``,
``electrical`` and ``clocks`` checks only. Route runs 4 (``route-4.rst``)
and 5 (``route-5.rst``) are clean runs of ``make signoff`` in a fresh
clone; route run 5 is the first with the frozen core and the middle-third
blockage (``density-1.rst``), and release 1.0. Route run 6
(``route-6.rst``) rebuilt release 1.0 from the same files and built
release 1.1 on it; why its figures differ from route run 5's is in
``repeat-1.rst``. Route run 8 (``route-8.rst``) rebuilt release 1.0 in a
fresh clone with route run 6's figures, and its counter ECO stage failed
after 16 rounds. Route run 9 (``route-9.rst``) is ``make signoff`` from a
fresh clone with the stage's fix: release 1.0 with route run 5's figures
and release 1.1 signed off, all three under ``--release`` too. Route run
10 (``route-10.rst``) is release 1.2, a new layout from RTL with the mended
register port and the shift constraints that clock every flop; the runs of
that mend are in ``register-port-1.rst``. Route run 11 (``route-11.rst``) is release 1.3,
a new layout from RTL with the wander step lowered by the taps' sum; the
model and bench runs of that mend are in ``wander-1.rst``. The leakage recovery ran on
route run 2 (``eco-1.rst``), route run 4 (``eco-2.rst``) and route run 5
(``eco-3.rst``):

=================  ==============  ===========  ===========  ==========  ==========
Run                Database        RVT          SLVT         Setup (ps)  Hold (ps)
=================  ==============  ===========  ===========  ==========  ==========
leakage ECO 1      route run 2     80.28%       0.24%        +10.2       +6.8
leakage ECO 2      route run 4     70.51%       0.19%        +1.9        +6.5
leakage ECO 3      route run 5     81.26%       0.25%        +10.5       +4.3
leakage ECO 4      route run 6     81.33%       0.25%        +10.0       +4.4
leakage ECO 5      route run 8     81.33%       0.25%        +10.0       +4.4
counter ECO 1      route run 6     81.33%       0.26%        +10.6       +4.6
counter ECO 2      route run 7     81.33%       0.26%        +10.6       +4.6
counter ECO 3      route run 8     81.33%       0.26%        +10.5       +5.3
leakage ECO 6      route run 9     81.26%       0.25%        +10.5       +4.3
counter ECO 4      route run 9     81.27%       0.26%        +10.7       +5.4
leakage ECO 7      route run 10    80.49%       0.39%        +10.1       +8.3
leakage ECO 8      route run 11    80.60%       0.41%        +10.1       +7.9
=================  ==============  ===========  ===========  ==========  ==========

The RTL comparison runs are in ``rtl-1.rst`` and the clock tree diagnosis
in ``cts-balance.rst``. The hand-off views of route run 2 are in
``views-1.rst``, and those of route run 5 in ``views-2.rst`` and, with early
and late models, ``views-3.rst``. ``views-4.rst`` compares route run 10's
models with the block, and ``views-5.rst`` route run 11's.

The counter ECO of release 1.1 (``route-6.rst``) starts from leakage ECO
4; route run 7 (``route-7.rst``) routed its last corner spacings away in
route run 6's clone, and ``partial-route-1.rst`` holds the trials that found why routing a
change around the other nets' wires diverged in route run 5.

Beside the runs, these records hold checks of the project's own scripts:
``gds-checks.rst``, ``scan-flush.rst``, ``targets-checks.rst`` and
``ci-checks.rst``.
