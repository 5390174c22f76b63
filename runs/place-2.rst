Placement run 2: LVT logic, setup repair and four taps
======================================================

This run followed placement run 1 with three changes: the synthesized logic
moves to LVT, ABC maps for 720 ps instead of the full 941 ps, and placement
runs ``repair_timing`` after ``repair_design``. The RTL has TAPS = 4. Flow
and RTL as in the commit that adds this record, 8 threads, SS and FF
corners loaded, clocks ideal.

A trial of the first two changes with ``repair_timing`` on the TAPS = 3 RTL
gave -1.0 ps worst slack and -1.0 ps total, with 31 endpoints left for
repair, against -238.2 ps and -33,042.5 ps in run 1. The same flow at
TAPS = 4 is this run.

Results
-------

=========================================  ===============  ===============
Figure                                     Run 1            Run 2
=========================================  ===============  ===============
TAPS                                       3                4
Cells after synthesis                      46,149           52,558
Core (um)                                  174.852 x 87.48  184.194 x 92.34
Utilization at floorplan                   53.96%           53.83%
Utilization after placement                56%              56%
Density per third at global placement      51.4/54.4/52.1%  52.6/53.6/51.7%
Density per third after placement          53.3/56.6/54.1%  54.9/56.1/54.1%
Worst setup slack at SS                    -238.2 ps        +1.0 ps
Total negative slack at SS                 -33,042.5 ps     0.0 ps
Worst hold slack at FF (ideal clocks)      -0.2 ps          -2.6 ps
Cells after placement, LVT/RVT/SLVT        mostly RVT       99.4/0.4/0.2%
=========================================  ===============  ===============

The tool's own lines::

    Synthesis: 52558 cells, 8666.178360 um2 with the SRAMs
    Floorplan: core 184.194 x 92.340 um = 17008.5 um2 for 16955.1 um2 needed, utilization 53.83%, aspect 1.995
    [INFO RSZ-0094] Found 31 endpoints with setup violations.    (trial, TAPS = 3)
    Place: worst setup slack at SS 1.0 ps, total negative slack 0.0 ps
    Place: worst hold slack at FF -2.6 ps

Diagnosis
---------

In run 1 ABC chose RVT cells, which are about a third slower than LVT, and
nothing repaired setup. LVT logic alone brought all but a few endpoints
within the period, and ``repair_timing`` closed the rest with 115 SLVT
cells (0.2%), far under the 25% cap. The placed timing is within the
trial-netlist target of -47 ps with scan flops, clock gates, 5% OCV and
30 ps uncertainty in.

What was not checked
--------------------

Clocks are ideal, so skew, insertion delay and the SRAM hold are not in
these figures. The LVT share leaves leakage recovery, which must reach 30%
RVT, to the ECO after timing closure. Hold at FF is not repaired here.
