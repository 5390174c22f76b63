Placement run 1: first placement at full size
=============================================

This run took the full RTL through synthesis, floorplan, scan swap, global
placement, chain stitching, port buffering, ``repair_design`` and detailed
placement at 8 threads, with the SS and FF corners loaded and clocks ideal.
It had no ``repair_timing`` step. Flow and RTL as in commit ``f47de58``.

Results
-------

=========================================  ===============================
Figure                                     Value
=========================================  ===============================
Cells after synthesis (TAPS = 3)           46,149 (5,763 flops)
Cell area after synthesis, with SRAMs      7,798.9 um2
Logic Vt after synthesis                   81.7% RVT, 12.8% LVT, 5.4% SLVT
Core                                       174.852 x 87.480 um, 53.96%
Utilization after placement                56%
Density per third (west, middle, east)     53.3%, 56.6%, 54.1%
Worst setup slack at SS                    -238.2 ps
Total negative slack at SS                 -33,042.5 ps
Worst hold slack at FF                     -0.2 ps
=========================================  ===============================

The worst paths, by stage::

    NLMS tap accumulators (N3)      -238 ps   power_shift -> shift -> accumulate
    NLMS products (N1)              -201 ps
    estimator sample sum            -178 ps
    burst control ring_full         -177 ps
    FFE products (F1)               -175 ps
    register-file counters          -147 ps
    wander integrator (R2)          -142 ps

The worst accumulator path runs through 17 cells, almost all RVT, at 50 to
95 ps each::

    power_shift[6]/QN (SDFHx1_ASAP7_75t_L)      135.5   fanout 21
    _66930_/Y (OA222x2_ASAP7_75t_R)              94.1
    ...
    _67116_/Y (BUFx2_ASAP7_75t_R)                32.2  1126.6 arrival
    slack                                              -238.2

Diagnosis
---------

The misses are spread over every loop and product stage rather than one
path, and four in five cells are RVT. ABC received the LVT, RVT and SLVT
libraries together with the full period as its delay target. Its delay
model has no wires, so it judged the small RVT cells fast enough. Placement
then repaired only slew and capacitance. A register-port crossing path also
failed its one-period bound by 133 ps in the run before this one, because
the register decode read the reg_clk hold flops directly.

Fix
---

The register port now copies the held access into clk when the access
starts (commit ``1ab37cf``), which left that crossing with about 790 ps to
spare here. For the cells, the next run moves the synthesized logic to LVT,
tightens ABC's delay target to 720 ps for the flop and wire overhead, and
adds ``repair_timing`` at placement, which may take SLVT where a path needs
it.
