Upolu-BRX interface
===================

Upolu-BRX has three interfaces on the compute clock ``clk`` (ADC samples,
burst control and soft values), a register port on ``reg_clk``, and scan.
Everything that you can observe at these ports is given here. The
arithmetic behind the soft values is in the specification.

Ports
-----

=====================  =====  =====  ========  =======================================================
Port                   Dir    Width  Clock     Function
=====================  =====  =====  ========  =======================================================
``clk``                in     1                compute clock, 1.0625 GHz
``rst_n``              in     1      async     compute-domain reset, active low
``adc_valid``          in     1      clk       a block is present on ``adc_data``
``adc_data``           in     192    clk       lane ``i`` in bits ``8i+7:8i``, signed
``burst_start``        in     1      clk       first block of a burst
``burst_end``          in     1      clk       last block of a burst
``burst_preamble``     in     7      clk       preamble length in blocks, with ``burst_start``
``soft_valid``         out    1      clk       a payload block is present on ``soft_data``
``soft_first``         out    1      clk       first payload block of a burst
``soft_last``          out    1      clk       last payload block of a burst
``soft_data``          out    96     clk       lane ``i`` in bits ``4i+3:4i``, signed
``reg_clk``            in     1                register-port clock, 250 MHz
``reg_rst_n``          in     1      async     register-port reset, active low
``reg_req``            in     1      reg_clk   request level
``reg_write``          in     1      reg_clk   1 for a write, 0 for a read
``reg_addr``           in     16     reg_clk   word address
``reg_wdata``          in     32     reg_clk   write data
``reg_ack``            out    1      reg_clk   acknowledge level
``reg_rdata``          out    32     reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``            in     1                scan shift enable, 0 in functional mode
``scan_in``            in     9                chain inputs, 0 to 7 on ``clk``, 8 on ``reg_clk``
``scan_out``           out    9                chain outputs
=====================  =====  =====  ========  =======================================================

Every output is driven from a flop. ``burst_start``, ``burst_end`` and
``burst_preamble`` count only in a cycle with ``adc_valid``.

Sample input
------------

Present one block per cycle with ``adc_valid`` high. A burst begins with a
block that carries ``burst_start`` and the preamble length ``P`` on
``burst_preamble`` (1 to 64), and ends with a block that carries
``burst_end``. It must have at least one payload block, so ``burst_end``
comes on block ``P`` or later. Blocks between bursts are ignored. The input
never stalls. What the block does with misformed bursts is listed in the
specification under protocol errors, and what it does when the ring is full
under ring occupancy and overflow.

Soft-value output
-----------------

Each payload block comes out once, in order, with ``soft_valid`` high for
one cycle. ``soft_first`` marks the first payload block of a burst and
``soft_last`` the block that carried ``burst_end``. Both are high together
for a one-block payload, and both are 0 while ``soft_valid`` is 0. Preamble blocks never come out. There is no
back-pressure.

With no lag in the ring (every earlier block already read), the block that
carried ``burst_end`` at the inputs in cycle ``a`` comes out with
``soft_last`` in cycle ``a + 14``. With no lag, the first payload block
comes out ``(N - 1) * (P + D - 1) + D - 1`` cycles later than it would
without training, where ``D = 16``. The lag that this builds drains only in
cycles without ``adc_valid``.

Register port
-------------

An access is a four-phase handshake, sampled on the rising edge of
``reg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write, the register holds the new value by the
   time ``reg_ack`` rises, and ``reg_rdata`` is 0. A counter is cleared in
   one ``clk`` cycle before that and counts events again from that cycle,
   so it can read more than 0 by the time ``reg_ack`` rises.
3. You lower ``reg_req``. The address and data may then change.
4. The block lowers ``reg_ack``. You may raise ``reg_req`` again in the
   next cycle.

At 1.0625 GHz and 250 MHz, ``reg_ack`` rises at the fifth to eighth
``reg_clk`` edge after the edge that first samples ``reg_req`` high. It takes
the longest when ``reg_req`` rises in the cycle after ``reg_ack`` fell. A
request first sampled before the fifth ``reg_clk`` edge after ``reg_rst_n``
rises is counted from that fifth edge, the first at which the front end can
take it.

The reset inputs pass synchronizers, so ``reg_ack`` answers them a few cycles
late. ``reg_ack`` falls within 3 ``reg_clk`` cycles after ``reg_rst_n`` falls.
After ``rst_n`` falls, an access whose acknowledge was already crossing may
still be acknowledged within 3 ``reg_clk`` cycles. That access took effect
before the reset. Any other access waits, and is acknowledged only after
the ``clk`` domain has left reset and been ready for 16 ``clk`` cycles and
two more ``reg_clk`` cycles.

Registers
---------

Addresses are word addresses. An unmapped address reads 0 and ignores
writes, and is acknowledged like any other. Bits not listed read 0.

=======  ==========  ======  ============  =========================================================
Address  Name        Access  Reset         Fields
=======  ==========  ======  ============  =========================================================
0x0000   ID          RO      0x4252_5801   block identifier
0x0001   CONTROL     RW      0x0000_001B   [1:0] PASSES, [2] PAYLOAD_ADAPT, [3] WANDER_EN, [4] NLMS_EN
0x0002   STEP        RW      0x0000_0305   [2:0] NLMS step ``ms``, [10:8] wander step ``ws``
0x0003   LEVEL       RW      0x0000_1010   [4:0] slicer level ``T``, [12:8] gain target ``G``
0x0004   TAP_INIT    RW      0x0000_1000   [5:0] ``c(-1)``, [13:8] ``c(0)``, [21:16] ``c(1)``, [29:24] ``c(2)``
0x0008   STATUS      RO      0x0000_0000   [0] BUSY, [8:4] QUEUED (bursts in the queue)
0x0009   ESTIMATE    RO      0x0000_8000   [7:0] ``dc``, [15:8] ``g``, as last loaded
0x000A   TAPS        RO      see below     tap values in use, laid out as TAP_INIT
0x000B   WANDER      RO      0x0000_0000   [15:0] wander integrator ``I``
0x0010   BURSTS      RW      0x0000_0000   [15:0] bursts delivered (``soft_last`` given), wraps
0x0011   OVERFLOWS   RW      0x0000_0000   [15:0] bursts refused or cut by overflow, saturates
0x0012   ERRORS      RW      0x0000_0000   [15:0] protocol errors, saturates
0x0013   BLOCKS      RW      0x0000_0000   [31:0] payload blocks delivered, wraps
=======  ==========  ======  ============  =========================================================

BUSY is 1 while a burst is open or queued, while a block is anywhere
between the input register and the output register, and while the
estimator or a loop is still working. PASSES of 0 is taken as 1. TAPS = 4 uses all four taps, so TAPS shows
``c(-1)`` to ``c(2)``. TAPS reads the reset value of TAP_INIT after reset.

Counters
~~~~~~~~

A write of any value to a counter clears it. BURSTS and BLOCKS wrap, so you
can leave them running and take totals from the difference of two reads.
OVERFLOWS and ERRORS saturate. In every ``clk`` cycle each of them takes
``min(base + n, 0xFFFF)``, where ``base`` is 0 in the cycle in which a
write to it takes effect and its value otherwise, and ``n`` is the number
of its events in that cycle. Neither holds any state beyond its 16 bits.
Either one therefore reads the number of its events since the last write
or ``rst_n``, and 0xFFFF means 65,535 or more. Release 1.0 wrapped all four
counters, and the ID register reads the same in both releases.

OVERFLOWS takes at most one event in a cycle. ERRORS takes at most two, one
for the block's ``burst_start`` or ``burst_preamble`` and one for its
``burst_end``, because ``burst_preamble`` is checked only on a
``burst_start`` that opens a burst. Events that count between a read of
OVERFLOWS or ERRORS and the write that clears it are lost, so these two
counters give no exact running totals.

Orders and conflicts
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Events and a write to that counter in one ``clk`` cycle
     - The counter reads the number of those events afterwards. The write
       clears the old value, and every event of that cycle counts.
   * - Events and a write to OVERFLOWS or ERRORS at 0xFFFF in one ``clk``
       cycle
     - The counter reads the number of those events afterwards (1 for
       OVERFLOWS, 1 or 2 for ERRORS), not 0xFFFF.
   * - Events that take OVERFLOWS or ERRORS to 0xFFFF or past it
     - The counter reads 0xFFFF until a write or ``rst_n``.
   * - Two protocol errors in one ``clk`` cycle
     - ERRORS counts both. From 0xFFFD or 0xFFFE it reads 0xFFFF afterwards.
   * - A read of a counter while its events count
     - The order is free. The read gives the value that the counter held in
       one ``clk`` cycle during the access.
   * - A write to CONTROL and a ``burst_start`` block in the input register
       in the same cycle
     - The burst takes the old PASSES and PAYLOAD_ADAPT. It takes the values
       that CONTROL holds in the cycle its block is in the input register.
   * - A write to STEP, LEVEL, TAP_INIT, WANDER_EN or NLMS_EN while
       STATUS.BUSY is 1
     - The order is free. These values are used as they stand when each
       block or load cycle uses them, which software cannot time. Write them
       while BUSY is 0.
   * - A read of ESTIMATE, TAPS, WANDER or STATUS while BUSY is 1
     - The order is free: the value of some cycle during the access.
   * - Two bursts that need the same ring slot
     - The younger burst overflows (specification, ring occupancy).
   * - A read and a write of one ring slot in one cycle
     - Cannot happen: a slot is read from the cycle after its write.

Resets
------

=====================================  ======================================================================
Event                                  Outcome
=====================================  ======================================================================
``rst_n`` low, ``reg_rst_n`` high      The ``clk`` domain returns to its reset state: registers to their
                                       reset values, counters to 0, the burst queue and pipeline empty. Soft
                                       outputs are 0 from the third ``clk`` edge after the fall. Blocks at
                                       the inputs are ignored during reset, and after it until the next
                                       ``burst_start``. The first block that can be taken is the one sampled
                                       at the third ``clk`` edge after the rise. A ``burst_end`` among the
                                       ignored blocks after the reset counts as a protocol error, as between
                                       bursts. The ring's contents are forgotten. The register port gives no
                                       ``reg_ack``. An access waiting for its acknowledge is issued again
                                       once the ``clk`` domain is ready, and then acknowledged, so that an
                                       acknowledged write always holds. An access already acknowledged when
                                       the reset reaches the front end is not issued again, even while
                                       ``reg_req`` stays high, and ``reg_ack`` then falls.
``reg_rst_n`` low, ``rst_n`` high      The front end returns to idle: ``reg_ack`` and ``reg_rdata`` are 0
                                       from the third ``reg_clk`` edge after the fall (an acknowledge already
                                       due may rise once before), and no request is taken during reset. Raise
                                       a new request no earlier than that third edge, because an acknowledge
                                       before it belongs to the access that the reset cut. An access already
                                       passed to the ``clk`` side may take effect but is not acknowledged.
                                       Traffic, registers and counters are not affected. A ``reg_req`` that
                                       has stayed high since the fall starts no access until it has been low,
                                       so you request a cut access again by a new rise of ``reg_req``. After
                                       reset the front end takes a new request once the ``clk`` side has
                                       dropped its acknowledge for the old one.
Both low                               Both of the above.
=====================================  ======================================================================

A reset must be held for at least four cycles of its clock and, once
released, stay high for at least two, with the clock running. Edges after a
change of a reset input are counted from the first edge of its clock that
samples the new level. A change that misses the setup time of an edge is
sampled at the next one, so where you cannot tell which edge sampled it,
allow one edge more. ``rst_n`` and ``reg_rst_n`` may be asserted and released at any
time, independently. ``reg_req`` must be low at power-up, as in the power-up
sequence of the integration notes: the flops that mark a ``reg_req`` level
as spent have no reset (specification, Register port and resets).

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to
7 are clocked by ``clk`` and chain 8 by ``reg_clk``. The scan flop has only
an inverted output, so a chain of odd length inverts the data it shifts. In functional mode
``scan_en`` must be 0 and ``scan_in`` is ignored.
