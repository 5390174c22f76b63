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
=================  ==========  ===========  ===========  ==========  ==========  ==========  ================  =====

Hold is with ideal clocks, before any hold repair. Overflow and DRC wait for
the first routed run.
