Route run 3: merged registers removed, slew repaired last at global route
=========================================================================

Route run 3 is the first layout of the RTL without the two register pairs
that synthesis merged (RTL comparison record), with the global-route stage
of commit 69113ab: slew and capacitance repaired with a 20% margin, last,
and hold repaired again only where that cost it. The run went through make
in the working checkout at 8 threads, from synthesis to GDS, with the tree
of route run 2's script.

Electrical limits
-----------------

In route run 2 the guides' estimate had put both electrical misses 10%
inside their limits, and the routed wires came out 13% and 17% more
capacitive on those nets (OR3x1 ``_79045_`` 22.1 to 25.0 fF, AOI21x1
``_73365_`` 19.8 to 23.2 fF). The last hold repair had not moved them. With
the 20% margin the stage now ends with::

    GRT round 1: hold at FF 12.8 ps, at SS 23.0 ps
    GRT: slew, capacitance and fanout slack at least 20.1%, 22.5% and 100.0% of their limits
    GRT: worst setup slack at SS 1.1 ps, total negative slack 0.0 ps

Sign-off found no slew, capacitance or fanout miss on the routed database,
at any corner.

Hold at the ADC inputs
----------------------

Sign-off missed hold at FF and TT on one input port in both modes::

    fail hold/func/FF: -0.002145 ns (at least 0), adc_data[21] to u_buffer.input_data[21]$_DFF_P_/D

The same path had 15.9 ps at global route. The input budgets count from the
register at the mean clock arrival, which the constraints pick when they are
read, and every stage read them before its parasitics. At global route the
clock arrivals were then those of the placement estimate, about 30 ps
later than on the routed wires. The final stage's own report, also reading
the constraints first, gave -0.4 ps, and with both corners read it gave
+0.9 ps, still 3 ps better than sign-off. The global-route, ECO and final
stages now read the constraints again after the parasitics (commit a0c6c5a).

The closing ECO stage (``flow/eco.tcl`` as of commit a0c6c5a without the
second read of the constraints, 6 threads) was run on this database by hand.
It inserted one hold buffer on ``adc_data[21]`` (two nets changed). Its
detailed route then ran over the whole die: 12,401 markers after the first
pass, 1,365 after the second, 716 after the third, and none at the end,
after 69 minutes, longer than the stage's first detailed route. Sign-off
(``--only slack,electrical``) then passed both::

    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        36 of 36 items passed, 259 s
    figures: period_ns=0.941 setup_slack_ns=0.006882 hold_slack_ns=0.001576

The stage's own report gave hold at FF as +4.4 ps, 2.8 ps better than
sign-off, because it read the constraints before the wires. The stage now
reads them again after the wires, and acts only on misses, with margins
that cover rounding, since any change costs a detailed route of that
length. That no marker was left shows that keeping guides only for the
unrouted nets cures the 1.6 million markers of the first ECO attempt
(closing ECO record). Route run 5 disproved that: the same
script reached 961,959 markers in its first pass there, and the stage now
routes the whole die again when a net changes (route run 5 record).

Figures
-------

===============================  ===============  ===============
Figure                           Route run 2      Route run 3
===============================  ===============  ===============
Synthesized cells                52,638           52,478
Setup at SS, func                +19.0 ps         +6.5 ps
Hold at FF, func                 +3.3 ps          -2.1 ps
Hold at SS                       +3.6 ps          +4.2 ps
Slew and capacitance misses      2                0
Clock skew, port skew            38, 19 ps        46, 18 ps
Router markers                   0                0
Utilization after routing        58.2%            59%
Global route, detailed route     16, 51 min       22, 59 min
===============================  ===============  ===============

Only ``slack``, ``electrical`` and ``clocks`` were run on route run 3, and
``slack`` and ``electrical`` on its ECO database, since the constraint
change moves every stage from global route on.
