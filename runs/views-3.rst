Views run 3: early and late models with on-chip variation
=========================================================

``make views`` and ``make views-compare`` on the recovered database of route
run 5 (leakage ECO 3), from an empty ``build/views`` at commit 52a1561, on
four threads::

    make views views-compare THREADS=4 VIEWS_ODB=<route run 5>/upolu_brx_leakage/6_final.odb

That comparison took the 17 listed ports of views run 2. It was run again
on every timed port with ``COMPARE_PORTS=all`` at the same commit, and once
more at commit cb047e6, where every port became the default, with the same
figures. Every view was written and read back, and the models match the
block's own port timing at both corners::

    Views: 1196 checks from 264 inputs at ss, 58 s
    Views: outputs timed at 4.00000 fF, 26 s
    Check views: the model upolu_brx_ss_late times 396 ports
    Check views: the model upolu_brx_ss_early times 396 ports
    Check views: PASS in func mode
    Compare: comparing 394 ports in functional mode and 4 in shift mode
    Compare: all 1592 checks compared, none optimistic; slacks in ps, difference is model less block

Cause
-----

In views run 2 the models were optimistic against the block by up to
26 ps. OpenSTA's model writer (``write_timing_model``) sets the SDC's derates
aside while it times the ports, so the checks came without the block's 5%
on-chip variation, and it keeps only the latest clock-to-output of each
output, which then served hold at the chip's registers too. The comparison
applied the chip's derates to that one arc, which is why the late
clock-to-output looked 3 to 9 ps pessimistic.

Liberty has no construct that OpenSTA reads for an early and a late arc
between the same two pins. In a test library with two ``rising_edge``
groups from the clock to one output, with and without ``min_delay_flag``,
OpenSTA used the first group for both the max and the min path. Two
libraries read with ``read_liberty -max`` and ``-min`` gave the late arc on
max paths and the early one on min paths, with setup taken from the
``-max`` library and hold from the ``-min`` one.

Fix
---

``flow/views_model.tcl`` still writes OpenSTA's model, now into
``build/views/work``, and then times the ports again in the same session
with the derates and the BUFx4 port drivers back in place. It finds every
input's setup and hold against the clock that captures it (1,196 path ends,
1,016 checks) and every output's early and late clock-to-output at the
seven loads of the model's tables and at the 4 fF of the constraints. Each
input net is then made a lumped load of the model's pin capacitance, which
is how a chip times its driver into the model, and the arrival at the pin
found that way is taken out. What the block's own wires add beyond the
lumped load stays in the model. ``flow/views_liberty.py`` puts the figures
into ``upolu_brx_<corner>_late.lib`` and ``upolu_brx_<corner>_early.lib``.
Both hold the same setup and hold checks, rounded up at five decimals. The
late library holds the late clock-to-output, the early one the early
clock-to-output, each table with the 4 fF point added. The step fails if an
arc of the written model has no figure, a figure has no arc, or an early
clock-to-output exceeds the late one. The output pins carry no capacitance,
because the tables hold the block's own load on each output.

The comparison reads each corner's pair with ``-max`` and ``-min``, sets
the chip's cell derates on the model to 1.0, and now fails if the model
passes a check with more than 0.001 ps more slack than the block. It
reports at five digits, and by default compares every timed port. Against
the models of views run 2, copied into both libraries of each corner, it
failed as it should::

    Check                   SS                  FF
    setup                   +7.408 to +21.486   +3.865 to +13.255
    hold                    +7.946 to +26.818   +3.778 to +11.351
    clock to output, late   +1.905 to +27.375   +1.176 to +10.891
    clock to output, early  +27.683 to +49.911  +13.802 to +28.084
    Compare: FAIL the models are optimistic in 1592 of 1592 checks

With the chip's derates off, their late clock-to-output is optimistic as
well.

Against three altered inputs, ``flow/views_liberty.py`` failed each time:
a check line removed, an early clock-to-output raised 500 ps above the
late one, and a check added at an unread input.

Two faults of the first tries were found and fixed before this run. OpenSTA
updated no arrivals after the lumped loads were set until a slack was asked
for, so the first libraries took the block's own pin arrivals and were up to
2.1 ps optimistic. Lumping the clock net first also moved the clock arrivals
from which the input delays count. The second try left the writer's output
pin capacitance in, which OpenSTA adds to the chip's load before it looks up
the table, and the early clock-to-output was up to 0.6 ps optimistic.

Before and after
----------------

Model less block, in ps, over the same 42 checks of 21 ports in both modes
at each corner. A positive figure is optimistic.

======================  ==================  ==================  ================  ================
Check                   Run 2, SS           Run 2, FF           Run 3, SS         Run 3, FF
======================  ==================  ==================  ================  ================
input setup             +7.6 to +21.5       +3.9 to +13.3       -0.000 to +0.000  -0.000 to +0.000
input hold              +7.9 to +26.4       +3.8 to +11.1       -0.000 to +0.000  -0.000 to +0.000
clock to output, late   -9.1 to -3.5        -5.7 to -4.1        +0.000 to +0.000  -0.000 to +0.000
clock to output, early  +15.3 to +26.0      +8.4 to +14.2       +0.000 to +0.000  +0.000 to +0.000
======================  ==================  ==================  ================  ================

Over every timed port, 796 checks at each corner, the differences lie
between -0.0005 and +0.0007 ps, which is the rounding of OpenSTA's single
precision times. The comparison of every port took 320 s.

The model step took 337 s at SS and 370 s at FF, against 86 and 87 s in
views run 2, most of it in reading the SPEF again for each of the eight
loads. The other views and their read-back are unchanged.

Not checked
-----------

- The comparison puts 4 fF on each output and a BUFx4 in front of each
  input, as the constraints do. Other loads, which the tables interpolate
  between their points, and other drivers were not compared.
- The resets' checks were not compared. The block bounds ``rst_n`` and
  ``reg_rst_n`` with a maximum delay that ignores the clock latency, which
  the models' setup arcs do not express.
- The clock tree path arcs at ``clk`` and ``reg_clk`` are the writer's,
  without on-chip variation. In the comparison OpenSTA did not add them to
  the clock arrival at the model's pin.
- A chip that keeps its cell derates on the model adds up to 5% to the
  clock-to-output each way. That is pessimistic, and was not compared.
- The models were not read in a chip-level tool other than OpenSTA.
