Leakage ECO 3: Vt recovery on route run 5
=========================================

This is the leakage recovery of the clean run (route run 5), ``make eco``
on the closed database at 8 threads, with ``eco/leakage.tcl`` at commit
3f85804: a setup margin of 10 ps and a hold margin of 5 ps, each judgement
timed from scratch, the side-load search and the retry in halves, and the
pass ended after its first batch of 50 cells. The closed database has
25.6 ps of setup slack at SS, so the setup bar was the 10 ps margin; at
FF it has 2.3 ps of hold in the stage's timing, so the hold bar there was
2.3 ps.

Run
---

::

    ECO:   203 s  closed database at ss: setup 25.6 ps, hold 16.4 ps
    ECO:   203 s  closed database at ff: setup 319.4 ps, hold 2.3 ps
    ECO:   205 s  54837 LVT candidates of 59392 cells, 418 clock-tree cells kept
    ECO:   245 s  batch of 8000 down to 415.5 ps, 8000 moved, 0 undone in 1 rounds, 46837 left, setup at SS 25.7 ps
    ECO:   388 s  batch of 8000 down to 194.4 ps, 7836 moved, 164 undone in 4 rounds, 22837 left, setup at SS 12.8 ps
    ECO:   509 s  batch of 8000 down to 154.7 ps, 6909 moved, 1091 undone in 6 rounds, 14837 left, setup at SS 11.5 ps
    ECO:   669 s  batch of 4000 down to 135.2 ps, 2934 moved, 1066 undone in 8 rounds, 10837 left, setup at SS 10.9 ps
    ECO:  1278 s  batch of 62 down to 112.5 ps, 24 moved, 38 undone in 4 rounds, 6900 left, setup at SS 10.5 ps
    ECO:  1324 s  batch of 50 down to 112.0 ps, 39 moved, 11 undone in 3 rounds, 6850 left, setup at SS 10.5 ps
    ECO:  1324 s  stopping with 6850 candidates untried
    ECO:  1326 s  Vt mix of 59392 cells: LVT 10983 (18.49%), RVT 48261 (81.26%), SLVT 148 (0.25%)
    ECO:  1333 s  ss: setup 10.5 ps (closed 25.6), hold 18.0 ps (closed 16.4)
    ECO:  1333 s  ff: setup 291.8 ps (closed 319.4), hold 4.5 ps (closed 2.3)
    ECO:  1339 s  0 slew, capacitance or fanout violators over all corners, 0 before

The ECO moved 44,272 cells and the 417 tie cells to RVT, and none to SLVT,
in 1,362 s with its netlist and database. Setup at SS fell to the margin
(25.6 to 10.5 ps), and hold rose at every corner.

No batch was undone whole in this run, so the side-load search and the
retry in halves, added after leakage ECO 2, did not act here. In leakage
ECO 2 the first batch of 8,000 had been undone whole; on this database it
moved whole.

An earlier start of the same pass, with the former end rule (go on while a
batch of 50 keeps half of its cells), reached the same batches and was
still taking batches of 50 after 1,650 s with 6,850 candidates left; it
was stopped, and the pass now ends after its first batch of 50
(commit 3f85804).

Sign-off of the recovered database
----------------------------------

``signoff run signoff/upolu_brx_leakage.toml --record`` in the clean run's
clone, at 5 cores, beside the release run of the closed database::

    PASS  equiv        6 of 6 items passed, 330 s
    PASS  frozen       25 of 25 items passed, 457 s
    PASS  lvs          7 of 7 items passed, 576 s
    PASS  electrical   13 of 13 items passed, 582 s
    PASS  slack        36 of 36 items passed, 590 s
    PASS  ir           2 of 2 items passed, 1712 s
    PASS  gatesim      18 of 18 items passed, 1731 s
    PASS  drc          3 of 3 items passed, 1889 s
    PASS  rtl          7 of 7 items passed, 1932 s
    PASS  mutants      2 of 2 items passed, 2073 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS upolu_brx_leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, pin order, outline, placement,
clock tree, logic or any layer's wires. ``make eco-targets`` held the RVT
floor (``PASS rvt_share, 81.26% (48261 of 59392 cells)``) and the SLVT cap,
and the scan flush of the recovered database passed all nine chains.

=====================================  ===============  ===============
Figure                                 Closed           Recovered
=====================================  ===============  ===============
Cells, LVT / RVT / SLVT                55,255 / 3,989   10,983 / 48,261
                                       / 148            / 148
RVT share, SLVT share                  6.72%, 0.25%     81.26%, 0.25%
Workload power, of it leakage (TT)     79.44, 0.841 mW  78.45, 0.795 mW
Setup slack at SS, func                +25.6 ps         +10.5 ps
Hold slack at FF, SS, TT               +3.3, +16.4,     +4.3, +18.0,
                                       +9.1 ps          +9.9 ps
Shift setup slack at SS                +741 ps          +677 ps
Slew and capacitance misses            0                0
Static IR drop, VDD and VSS            1.72%, 1.65%     1.71%, 1.63%
Mutants, all and control               90%, 95%         86.7%, 95%
=====================================  ===============  ===============

Both runs drew the same mutants. Mutant 22 (a constant bit of
``view_end``'s reset value in ``rtl/brx_burst_control.sv``) was proved
equivalent in the closed database's run and counted as a survivor in this
one, which ran beside another sign-off; why the proof ended otherwise was
not looked into. The RTL and bench are the same in both.

Vt mix and leakage
------------------

``make vt-report`` (timer's default activity for the cell states, the
kit's TT Liberty at 25 C), run again after the recovered database's
sign-off so that it reads that run's workload power::

                                    Cells    Share   Leakage (uW)
    closed     LVT                  55255   93.03%         61.171
               RVT                   3989    6.72%          0.434
               SLVT                   148    0.25%          1.575
               Standard cells       59392  100.00%         63.180
                 of them clock tree   418                   1.153
                 of them flops                             16.618
               SRAMs                    6                 773.400
               Total leakage                              836.580
               Workload power 79.445 mW, of it leakage 0.841 mW
    recovered  LVT                  10983   18.49%         13.342
               RVT                  48261   81.26%          5.379
               SLVT                   148    0.25%          1.575
               Standard cells       59392  100.00%         20.296
                 of them clock tree   418                   1.153
                 of them flops                              4.321
               SRAMs                    6                 773.400
               Total leakage                              793.697
               Workload power 78.445 mW, of it leakage 0.795 mW

The standard cells' leakage fell by 68%, from 63.2 to 20.3 uW, and the
block's by 5.1%, since the SRAM models carry 773.4 uW at TT in both. The
clock tree's 418 cells stay LVT by the ECO's rule and keep their 1.15 uW.
The workload power fell by 1.0 mW, of which 0.05 mW is leakage; internal
power fell from 50.73 to 49.96 mW and switching power from 9.87 to 9.69 mW
on the same activity.
