Route run 2: hold closed at global route
=======================================

This run repeated route run 1 from the same clock tree with the repairs at
global route reordered, and ran the whole sign-off on it with ``--record``.
Flow as in commit 9a3fbf7, 8 threads, RTL unchanged.

Changes
-------

Route run 1 missed hold by 4.8 ps at FF because a slew repair ran after
the hold repair, and two pins missed the slew limit by 4 ps. Global route
now repairs slew and capacitance with a 10% margin, then setup, then slew
again, then hold with a 15 ps margin, and hold once more after the
incremental route.

A first try let hold repair take setup slack. It put two hold buffers
between ``u_datapath.coefficient[17]`` and its broadcast tree, and setup
missed by 19.2 ps at global route::

    0.0  339.2 ^ u_datapath.coefficient[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    62.4 401.6 v u_datapath.coefficient[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    33.7 435.2 v hold12452/Y (BUFx2_ASAP7_75t_R)
    31.2 466.4 v hold11284/Y (BUFx2_ASAP7_75t_R)
    ...
                 -19.2   slack (VIOLATED)

That global route was stopped before detailed routing. Hold repair now keeps
setup slack, and the run gave::

    [INFO RSZ-0032] Inserted 918 hold buffers.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    GRT: worst setup slack at SS 0.6 ps, total negative slack 0.0 ps
    GRT: worst hold slack at FF 15.0 ps, at SS 17.8 ps

The global route had no overflow, with the same usage as route run 1
(``upolu_brx_congestion.png`` is drawn from this run's guides). The detailed
route took 51 minutes and ended with no marker. The finishing stage's own
extraction gave +19.0 ps of setup at SS and +5.9 ps of hold at FF.

Sign-off
--------

26 checks passed, ``rtl`` stands open on its pending row, and
``electrical`` failed on two pins:

=============  ==============================================================  ======================
Check          Finding                                                         Row
=============  ==============================================================  ======================
electrical     ``_79046_/B`` 320.6 ps against the 320 ps slew limit at SS;     pending, see below
               ``_73365_/Y`` (AOI21x1) 23.24 fF against 23.04 fF at SS, up
               to 23.57 fF at FF
rtl            the same 77 registers as in route run 1                         pending
=============  ==============================================================  ======================

Worst paths at SS, setup::

    0.0190  access_address[12] to u_registers.overflow_count[15]
    0.0193  u_datapath.coefficient[59] to u_datapath.ffe.lane_column[17].ffe_lane.product[22]
    0.0196  u_datapath.ffe.lane_column[18].ffe_lane.product[4] to u_datapath.equalized[109]

Worst paths at FF, hold::

    0.0033  adc_data[185] to u_buffer.input_data[185]
    0.0036  adc_data[29] to u_buffer.input_data[29]
    0.0043  adc_data[27] to u_buffer.input_data[27]

=====================================  ===============  ===============
Figure                                 Route run 1      Route run 2
=====================================  ===============  ===============
Setup slack at SS, func                +15.5 ps         +19.0 ps
Hold slack at FF, func                 -4.8 ps          +3.3 ps
Hold slack at SS, func                 -2.2 ps          +3.6 ps
Shift setup slack at SS                +751 ps          +748 ps
Clock insertion, mean at SS            283 ps           282 ps
Clock skew, port skew                  41 ps, 23 ps     38 ps, 19 ps
Clock slew at the pins (TT)            49 ps            48 ps
Placed cells, without fill             58,874           59,812
Cell area, utilization                 8,130 um2, 58.2% 8,209 um2, 58.7%
Signal wire, vias                      293,589 um       294,562 um,
                                       575,434          580,726
Router markers, DRC beyond stock       0, 0             0, 0
Power at TT, of it SRAMs and leakage   79.5, 53.1,      79.7, 53.1,
                                       0.84 mW          0.84 mW
Static IR drop                         1.71%            1.65% (11.6 mV)
=====================================  ===============  ===============

The two electrical misses came in after the slew repair: the last hold
repair and its legalization moved the nets, and no repair ran after them.
Fixing them needs a change to the routed database, and the one routed ECO
tried so far crashed (route run 1), so both stand in ``signoff/pending``
with their figures.

Own checks
----------

``make scan-flush`` passed all nine chains on this database. The target
report, with the finishing stage's SPEF at both corners, passed every held
target::

    Targets: utilization 58.17%, 8208.9 um2 of cells and 1685.4 um2 of SRAMs on 17008.5 um2 of core
    Targets: Vt mix of 59395 cells, LVT 55195 (92.93%), RVT 4057 (6.83%), SLVT 143 (0.24%)
    Targets: clk at ss, insertion 265.0 to 351.2 ps, mean 281.9 ps, skew 86.2 ps
    Targets: clk at ff, insertion 150.7 to 200.0 ps, mean 164.8 ps, skew 49.3 ps
    Targets: reg_clk at ss, insertion 65.7 to 72.5 ps, mean 69.2 ps, skew 6.8 ps
    Targets: PASS density_thirds, 57.5, 59.3, 56.6% west to east, taps included
