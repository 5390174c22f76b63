Route run 1: first pass to GDS and the first full sign-off
=========================================================

This run took placement run 2 through the clock tree, global and detailed
routing, fill and the GDS, and then ran the whole ``signoff run
signoff/upolu_brx.toml`` on it, in both modes at SS, TT and FF. Flow as in
commit 9aaf003 with fill of all three Vts before detailed routing, 8
threads, RTL unchanged since placement run 2.

Clock tree
----------

A first tree hung the SRAM clock pins directly on the nearest ungated leaf.
Each SRAM adds 50 fF to that leaf, which made its flops late, and hold
repair then inserted 3,095 buffers and still left -3.6 ps at FF. Each SRAM
now gets a BUFx4 of its own on the input net of its nearest leaf, which
keeps it at the depth of the flops beside it::

    CTS: u_buffer.g_bank\[0\].g_column\[0\].u_sram.u_macro on clknet_sram_56299, buffered from clknet_3_0_0_clk_regs, 3.1 um from the leaf
    [INFO RSZ-0032] Inserted 2922 hold buffers.
    CTS: worst setup slack at SS -0.4 ps, total negative slack -0.4 ps
    CTS: worst hold slack at FF 6.2 ps, at SS 13.0 ps

The ungated ``clk`` branch spreads its arrivals over about 90 ps, the SRAM
pins being the latest, while each gated branch stays within 25 ps. The
sign-off measured 283 ps of mean insertion at SS, 41 ps of skew and 23 ps
of port skew, all within its limits.

Global route
------------

No overflow on any layer, 20% of the tracks used, M2 the fullest at 45.6%.
The first global route left 104 pins over the 320 ps slew limit, all after
timing repair, so a second ``repair_design`` was added after the hold
repair. That run, which fed the detailed route, gave::

    GRT: worst setup slack at SS 0.6 ps, total negative slack 0.0 ps
    GRT: worst hold slack at FF -3.5 ps, at SS 14.8 ps

.. image:: upolu_brx_congestion.png
   :width: 100%

The map counts, for each gcell edge, the nets that cross it per free track,
from the guides of this run. It agrees with the router's per-layer usage
within 2.7 points. Usage is highest on M2 and M3 over the logic and in the
channels between SRAM pairs, where M4 also fills.

Detailed route and GDS
----------------------

The detailed route took 60 minutes and ended with no marker. The finishing
stage's own extraction gave +15.5 ps of setup at SS and -5.3 ps of hold at
FF. The GDS streamed in 88 s with every via and cell.

.. image:: upolu_brx_route.png
   :width: 100%

Sign-off
--------

23 checks passed, among them drc, lvs, routing, placement, grid, ir,
power, clocks, gatesim, equiv, bench, coverage and mutants. Six failed:

=============  ==========================================================================  ==============================
Check          Finding                                                                     Followed by
=============  ==========================================================================  ==============================
slack          hold -4.8 ps at FF (``block_minimum[4]`` QN to ``difference[174]`` SI),      hold margin and order of the
               -2.2 ps at SS (``adc_data[169]`` to ``input_data[169]``), 3 endpoints       repairs at global route
electrical     2 pins 3.8 ps over the 320 ps slew limit at SS                              slew margin at global route
structure      eight ``reg_wdata`` bits unread                                             listed, no register uses them
crossings      the shift-mode reset entry matches nothing                                  entry removed
rtl            77 registers in the divider, ``estimate_gain``, one NLMS accumulator and    open, see below
               ``training_enable`` differ from the RTL in the proof
record         no row in ``runs/signoff.csv`` yet                                          a recorded run
=============  ==========================================================================  ==============================

Worst paths at SS, setup::

    0.0155  u_datapath.ffe.lane_column[18].ffe_lane.product[4] to u_datapath.equalized[109]
    0.0165  u_datapath.gain_stage.burst_value[2].gain_copy[1] to ...lane_column[16]...product_sum[7]
    0.0214  access_address[12] to u_registers.overflow_count[15]

Worst paths at FF, hold::

    -0.0048  ...estimator_third[2].block_third.block_minimum[4] QN to u_datapath.difference[174] SI
    -0.0030  adc_data[169] to u_buffer.input_data[169]
    -0.0001  adc_data[185] to u_buffer.input_data[185]

Other figures: utilization 58.2%, 58,874 placed cells, 293,589 um of
signal wire, 575,434 vias, power 79.5 mW at TT of which 53.1 mW in the
SRAMs and 0.84 mW leakage, static IR drop 1.71% (12.0 mV), clock slew at
the pins 49 ps.

The ``rtl`` check compares the routed netlist with the RTL register by
register. ``equiv`` proved the routed netlist equal to the synthesized one,
and the bench passed on both netlists in ``gatesim``, so the difference
lies between the RTL and synthesis as the check reads them. The registers
that differ all sit behind the training clock gate or feed its enable. In
the netlist the divider keeps only ``step[1]`` and ``step[2]``: synthesis
merged ``step[0]`` with ``part_valid``, which has the same next state. That
this merge causes the finding is a guess that no run has tested.

Own checks
----------

``make scan-flush`` on this database passed all nine chains (6,246 flops,
eight chains of 770 on ``clk`` and one of 86 on ``reg_clk``) in 58 s.
``scripts/report_targets.tcl`` on it, with the finishing stage's SPEF at
both corners, passed every held target::

    Targets: utilization 57.71%, 8129.6 um2 of cells and 1685.4 um2 of SRAMs on 17008.5 um2 of core
    Targets: Vt mix of 58457 cells, LVT 55042 (94.16%), RVT 3273 (5.60%), SLVT 142 (0.24%)
    Targets: clk at ss, insertion 265.5 to 351.5 ps, mean 282.7 ps, skew 86.1 ps
    Targets:   ungated                               1514 sinks, insertion 265.5 to 351.5 ps, mean 279.3 ps, skew 86.1 ps
    Targets:   u_datapath.lane_gate.u_cell           2812 sinks, insertion 273.6 to 295.6 ps, mean 283.9 ps, skew 22.0 ps
    Targets:   SRAM clock pins                         12 sinks, insertion 328.8 to 351.5 ps, mean 340.3 ps, also in their branch
    Targets: reg_clk at ss, insertion 66.9 to 73.8 ps, mean 70.4 ps, skew 7.0 ps
    Density: middle third 58.8% (2813 um2 of cells on 4784 um2 of rows)

The SRAM clock pins sit about 60 ps after the flops' mean, one buffer
deeper, which eases their 50 ps input hold and costs their read paths the
same time.

Closing ECO attempt
-------------------

A scripted ECO on the routed database extracted the wires, repaired slew
and hold with a 10 ps margin (188 hold buffers, 377 nets to route again),
unrouted the changed nets and ran the detailed router again. Its first
iteration reported 1,621,213 markers and the router then stopped with a
segmentation fault after thousands of ``checkConnectivity break`` lines.
The stage was removed, and the margins moved to global route instead
(route run 2).
