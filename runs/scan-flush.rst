Scan flush on the placed database
=================================

The scan flush writes a netlist from a database, traces every chain from
``scan_out`` back to ``scan_in`` and then shifts a pattern through all nine
chains at once in Icarus. It ran on the placed database of placement run 2
(``build/upolu_brx/3_place.odb``), before clock tree synthesis, so the
clocks are ideal apart from the five clock gates. You run it with::

    make scan-flush ODB=build/upolu_brx/3_place.odb

Without ``ODB`` the target takes ``build/upolu_brx/6_final.odb``.

How it works
------------

``scripts/scan_netlist.tcl`` writes the netlist without taps, fill and
decaps. ``scripts/scan_flush.py`` models the cells from the kit's Liberty
functions for LVT, RVT and SLVT through Yosys, and takes the clock gate and
the SRAM from ``sim/``. The trace accepts only scan flops, buffers and
inverters between the ports. It also fails when a chain mixes clocks, when
a flop is clocked on a falling edge, or when any scan flop is on no chain.
Each chain's length and polarity go into a generated header for
``tests/scan_flush_tb.sv``.

The testbench holds ``scan_en`` at 1 and both resets inactive, runs ``clk``
and ``reg_clk`` at 10 ns and leaves every functional input unknown. Each
chain takes 96 pattern bits (a 0011 run of 64 bits, a walking one and a
walking zero of 16 bits each) after its own length of shifts. ``scan_out``
must stay unknown until the first pattern bit arrives, and then show each
pattern bit, inverted when the chain has an odd number of inversions,
exactly one chain length after it entered.

Results
-------

=====  =======  =====  =====================  ============  ======
Chain  Clock    Flops  Buffers and inverters  ``scan_out``  Result
=====  =======  =====  =====================  ============  ======
0      clk      770    3                      true          pass
1      clk      770    7                      true          pass
2      clk      770    22                     true          pass
3      clk      770    10                     true          pass
4      clk      770    8                      true          pass
5      clk      770    4                      true          pass
6      clk      770    10                     true          pass
7      clk      770    4                      true          pass
8      reg_clk  86     5                      true          pass
=====  =======  =====  =====================  ============  ======

All 6,246 scan flops are on the nine chains. The netlist holds 55,248
instances once the 3,010 taps are left out. Every chain has an even length,
so no ``scan_out`` is inverted. The whole target took 72 s on one core: 2 s
for the netlist, 14 s to compile and 47 s to simulate 8.65 us.

::

    chain 8: 86 flops, 96 pattern bits out after 86 shifts, true, pass
    chain 0: 770 flops, 96 pattern bits out after 770 shifts, true, pass
    SCAN FLUSH PASS 9 chains, 6246 flops, 69 s

The database after clock tree synthesis (``build/upolu_brx/4_cts.odb``,
58,773 instances) also passed, in 66 s, with the same lengths. Its chains
carry 153 to 304 buffers each after hold repair (chain 8 keeps 5), and its
flops hang on a BUFx12 clock tree, so the zero-delay simulation shifts
correctly behind a real tree.

Seen failing
------------

The script's ``--break`` option copies the netlist with one fault in the
middle flop of chain 3 (``\soft_data[43]$_SDFF_PP0_``, flop 386) and checks
the copy instead.

``--break link`` feeds that flop's SI from the middle flop of chain 4. The
trace fails before any simulation, in 16 s, with exit 1::

    python3 -u scripts/scan_flush.py build/scan_flush/3_place/upolu_brx.v --break link
    SCAN FLUSH FAIL chain 3: reaches port scan_in[4] instead of scan_in[3]

``--break enable`` ties that flop's SE to 0, so it takes its functional D
while the others shift. The structure still traces, and the simulation
fails chain 3 alone, in 77 s, with exit 1::

    python3 -u scripts/scan_flush.py build/scan_flush/3_place/upolu_brx.v --break enable
    chain 3: scan_out[3] = 1 after shift 688, expected x (pattern bit -82)
    chain 3: 770 flops, 117 wrong bits at scan_out, fail
    SCAN FLUSH FAIL 1 of 9 chains, 6246 flops, 77 s

A chain of odd length was also tried once by hand, on a copy in which flop
41 of chain 8 took its SI from flop 39, with the check for flops on no chain
turned off for that trial. The chain of 85 flops passed with ``scan_out``
inverted, and the same chain simulated as 86 flops failed with 39 wrong
bits.

Not checked
-----------

The simulation has no delays, so it shows function only. Shift timing,
hold in particular, is left to sign-off's shift mode. The flush does not
check capture mode, the clock gates' functional enables or the SRAMs, which
are not scanned. The routed database has not been flushed yet.
