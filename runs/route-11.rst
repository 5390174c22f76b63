Route run 11
============

Route run 11 is release 1.3's layout, built from RTL with ``build/``
linked to an empty folder on a newly laid machine, at eight threads. Its
sources differ from release 1.2's by the wander step that drops as the
taps' sum doubles above 16 (``wander-1.rst``), which adds a shift and hold
register for each third and the taps' sum ahead of it.

Build, at 6c19aed
-----------------

``make eco`` from the files of commit 6c19aed took 3,551 s: synthesis
69 s (52,976 cells, 8,711 um\ :sup:`2`), floorplan 17 s, global placement
303 s, stitching 7 s, placement 50 s, clock tree 88 s, global route
631 s, detailed route 1,466 s, closing ECO 100 s, final 63 s, clock-slew
step 22 s, final timing 40 s and the leakage recovery with its GDS 693 s.
A first start from fab1bff, the first form of the mend, was stopped during
global placement when the model showed its limit cycles. The later commits up to
the sign-off change the bench, the model's tests, the documents and the
run records, not the RTL or the flow, so no stage was redone.

=====================  ==========  ==========  ==========  ============
Stage                  Setup (ps)  Hold FF     Hold SS     Overflow
=====================  ==========  ==========  ==========  ============
placement              -0.5        -0.7        not run     not run
clock tree             +4.9        +8.5        +17.8       not run
global route           +7.5        +13.9       +30.2       0
final                  +17.9       +4.0        +21.6       not run
leakage recovery       +10.1       +7.9        +23.3       not run
=====================  ==========  ==========  ==========  ============

The clock tree stage mirrored 21,351 cells. Global route used 44.0% of M2
and 31.6% of M3 with no overflow, and detailed route reached 0 markers in
its fifth pass (12,465, 1,314, 621, 15 and 0) with 281,106 um of wire. The
closing ECO found no hold path under its target and passed the routed
database through, and the clock-slew step found every clock pin at or under
58 ps at TT. The leakage recovery moved 44,266 cells to RVT (80.60% RVT,
0.41% SLVT of 60,057).

Sign-off, at c2289aa
--------------------

``make signoff SIGNOFF_ARGS=--record`` on those databases took 1,445 s.
It streamed the closed GDS, ran both sign-off runs and the project's own
checks, and ended with "Own checks passed"::

    SIGNOFF PASS upolu_brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS upolu_brx_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ===============  ===============
Figure                     Closed           Recovered
=========================  ===============  ===============
setup, func, SS            +17.9 ps         +10.1 ps
hold, func, FF             +4.0 ps          +7.9 ps
setup, shift, SS           +763.9 ps        +706.8 ps
hold, shift, FF            +4.0 ps          +7.9 ps
clock-pin slew at TT       40.7 ps          40.5 ps
wire length                281,107 um       281,107 um
workload power             79.42 mW         78.42 mW
leakage                    0.84 mW          0.80 mW
static IR drop (VSS)       1.69%            1.67%
mutants                    27 of 30, 19 of 20  27 of 30, 19 of 20
=========================  ===============  ===============

The closed database's worst hold path at FF ends at an SRAM's write data
pin (``u_buffer.g_bank[0].g_column[1]``), and its worst setup path runs
from the NLMS power register to a tap accumulator. Both runs proved mutant
22 equivalent; the survivors are 6, 12 and 16 of the draw over all modules
and 96 of the control draw. The scan flush of both databases (nine chains,
6,259 flops), the four-state check, both target reports (density 58.7,
58.7 and 57.6%; clk skew 89.7 ps at SS closed), the Vt report and the
views passed. ``make views-compare`` afterwards failed by 0.002 ps on two
shift-mode checks. With the models' checks taken also in shift mode, the
views written again from the same database fail on one (``views-5.rst``).

Sign-off again, at bef852d
--------------------------

``make signoff SIGNOFF_ARGS=--record`` at bef852d, after the views step
took the shift-mode checks too, rebuilt nothing but the views and took
1,222 s. Both runs gave SIGNOFF PASS (28 and 29 checks) with the same
figures, ``runs/signoff.csv`` did not change, and the own checks passed.

Not run
-------

Route run 11 was built once, so whether its clock tree stage repeats was
not checked here.
