Upolu-BRX design review
=======================

Upolu-BRX was reviewed before its RTL was written. The plan review worked
concrete cases through the plan (findings R1 to R10), a second review read
the corrected plan for hazards in burst control, the register port and the
training loops (S1 to S6), and reading the specification against the plan
found P1 to P6. Each row gives the failing case, its severity, the fix as
the specification and the interface description now state it, and the run
or check that covers it.

A finding is high when legal traffic loses data, hangs or gives unknown
values, medium when the result is wrong in a corner case or the physical
plan cannot be built, and low when a margin, a test or a document is wrong.
Bench runs are named as in the testbench. A row marked *not built yet* has
no covering test so far. 

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With P = 8, N = 1 and a 100-block payload, the ``burst_end`` block
       enters the look-ahead register and waits for a successor that is
       never read. ``soft_last`` then leaves one gap between bursts late,
       or never if the input goes quiet.
     - High
     - A block with no successor due (the last block of a pass or the
       ``burst_end`` block) does not wait. It is issued at r+3 with
       v(24) = 0, and with no lag in the ring ``soft_last`` appears 14
       cycles after its block was at the inputs.
     - Bench run silence. ``burst_buffer.m`` with a burst followed by
       silence.
   * - R2
     - ASAP7 scan flops reset only on a clock edge. The register-file gate
       opens only on writes and its registered enable is itself reset, so
       during a 100-cycle ``rst_n`` pulse those flops get no edge and a read
       of CONTROL in the first cycle after returns X in four-state
       simulation.
     - High
     - Every clock gate ORs its registered enable with the synchronized
       reset of its domain, so gated flops are clocked throughout reset.
     - Bench run reset_clk, which reads every register in the first cycle
       after reset. ``make xcheck``, the four-state reset simulation in
       Icarus, passes with no control output unknown in 200 ``clk`` cycles
       after an 8-cycle reset, and then reads CONTROL as 0x1B.
   * - R3
     - At \|v\| near 16 the power shift is 8. A 25% post-cursor leaves a
       residual near 4, so one block adds (4 x 4 x 16) >> 8 = 1 unit to a
       16-bit accumulator whose coefficient step is 1,024 units. Three
       passes of 64 blocks move a tap by 0.2 of a step.
     - High
     - The step shifts left before the power shift divides. A(k) has 14
       bits with 8 below the coefficient, and ``ms`` defaults to 5, so one
       block first moves A(1) by 32 units, an eighth of a step.
     - Bench run nlms (25% post-cursor, taps match the model within three
       passes). Reference-model runs at steps 3 to 7 in the Upolu-BRX
       specification, section NLMS step range.
   * - R4
     - The ``clk`` side completes a read and raises its acknowledge level,
       and ``rst_n`` falls 0.1 ns after the next ``reg_clk`` edge. The
       reset clears the level and the read data at 2.8 ns, but the
       synchronized acknowledge reaches the front end at 4.5 ns and raises
       ``reg_ack`` with ``reg_rdata`` = 0, before the reset is seen there
       at 8.5 ns.
     - Medium
     - The held address, data and read data load only when the request
       level rises, and neither reset clears them. The ``clk`` side drives
       a ready level, and the front end gives no ``reg_ack`` while ready is
       low and issues an interrupted access again. See P3.
     - ``register_port.m`` with a reset of either side at every step.
       Bench runs reset_clk and reset_reg.
   * - R5
     - With N = 1, P = 32 and no lag, block 31 leaves G3 in cycle u and the
       new gain reaches G2 near u+5, so payload blocks 32 to 36 pass with
       the old gain. The training gate also stops while preamble blocks are
       still in the estimator.
     - Medium
     - Each later pass and the payload start D = 16 cycles after the last
       read of the pass before. The estimator reads raw samples at G1, its
       results are ready at r+15, and they are loaded in the load cycle.
     - Bench run passes, at N = 1 and N = 3, compared with the model from
       the first payload block.
   * - R6
     - Lane 23's pre-cursor used the look-ahead sample corrected in cycle
       t, while lane 0 of block n+1 is corrected again in t+1 with a wander
       value that can differ by one step. With c(-1) = -3 the sum of lane
       23 moves by 3 before rounding, so model and RTL disagree at random.
     - Medium
     - The look-ahead lane is lane 0 of block n+1 corrected with the dc, g
       and b of block n, in the RTL and in the model alike.
     - Bench run wander, compared lane by lane while b moves.
   * - R7
     - A pair of 8.36 + 12 + 8.36 um left a 12 um channel, below the
       14 um under which rows beside a macro can go without taps on ASAP7.
       The channel must hold about 150 um\ :sup:`2` of read registers, bank
       mux, write fan-out and hold buffers, so it was either untapped or
       blocked, and about 420 SRAM nets per pair had to pass one 12 um
       mouth.
     - Medium
     - Channels are 14 um and no gap beside a macro is narrower. Three
       pairs with their 2 um outer halos take 104 um of the 163 um core.
       The tap cell also serves as the endcap, so every row segment beside
       a macro ends in a tap.
     - ``scripts/check_floorplan.py`` (channel and gap widths, a tap within
       30 um of every row). ``signoff run --early`` on the placed database.
   * - R8
     - Lanes 8 to 15 (about 11,600 cells), the NLMS engine, the estimators
       and burst control all sat above pair 1, about 2,450 um\ :sup:`2` of
       cells on 3,700 um\ :sup:`2` of rows (66%), against 39% in the outer
       thirds and before any growth at routing.
     - Medium
     - Only the loop roots sit in the middle third. The NLMS products and
       power estimate stay at their lanes, and the estimator and residual
       sums are formed in each third.
     - The flow's density report per third (``flow/density.tcl``) at
       global placement and placement, at most 60%. Placement run 2 reads
       at most 57%.
   * - R9
     - With N = 3, P = 64 and no earlier lag, pass 3 frees each preamble
       slot as it reads it, so the ring peaks at the lag at payload start,
       well below NP = 192 plus the earlier lag. A test beyond a rule of
       L + NP within 256, at L = 65, overflows nothing, so overflow goes
       untested.
     - Low
     - The rule counts the lag at payload start, L + (N - 1)P + ND + 3
       within 256 slots. The model computes the exact peak, and the bench
       runs a peak of exactly 256 and one of 257. See P1.
     - Bench run spacing.
   * - R10
     - About five hold buffers on each of the 144 inputs of six SRAMs make
       4,320 cells, and scan hold repair on ASAP7 takes about 800 buffers
       per 2,900 flops, about 1,500 here. These 4,000 to 6,000 cells were
       in neither the area nor the Vt share.
     - Low
     - The write masks are tied high, leaving 80 driven inputs per SRAM.
       The floorplan carries 4,000 to 6,000 buffers, about 300 um\ :sup:`2`
       or two to three points of utilization.
     - The first routed run's record counts hold and repair buffers. Not
       built yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - N = 3, P = 16, D = 8 and ten payload blocks, with bursts A, B and C
       starting in cycles 0, 30 and 60. The old first read rule started B's
       pass 1 inside A's pass 2, and a control with only a current and a
       next entry lost C without counting an overflow.
     - High
     - Pass 1 starts only after every earlier burst's last payload read.
       A queue holds 16 descriptors, a ``burst_start`` that finds it full is
       refused and counted in OVERFLOWS, and the spacing rule allows at most
       16 bursts started and not yet delivered.
     - ``burst_buffer.m``. Bench run spacing.
   * - S2
     - A write takes effect, a ``clk`` reset then erases it, and
       ``reg_ack`` still rises because the acknowledge level stayed high
       after the reset.
     - High
     - The ``clk`` side drives a ready level, low in reset and high 16
       cycles after it. There is no acknowledge while ready is low, and the
       waiting access is issued again once the ``clk`` domain is ready. See
       P3.
     - ``register_port.m``. Bench run reset_clk.
   * - S3
     - The next burst's training started while the previous payload was
       still in the pipeline, so its state could change under the last
       payload blocks.
     - High
     - Pass 1 only measures and changes no state. A burst's state is loaded
       in its load cycle, at least D + 1 = 17 cycles after the previous
       burst's last payload read and so after that burst's last loop update
       at r+12.
     - Bench run workload, bursts back to back, bit for bit with the model.
   * - S4
     - The training clock gate closed before the last NLMS updates reached
       the taps, because D had been sized for DC and gain only.
     - Medium
     - The training gate stays open while adapting blocks are in the loop
       stages. D = 16 exceeds the NLMS depth, whose last update is at r+12.
     - Bench runs nlms and passes.
   * - S5
     - A burst with a DC offset got the wrong gain, because the mean
       magnitude was taken before DC was removed. Samples of 50 +/- 40 give
       a mean magnitude of 50 instead of 40, and a gain 20% low.
     - Medium
     - The gain comes from half the peak-to-peak swing of the raw samples,
       h = (xmax - xmin + 1) >> 1, which does not depend on DC. A bit-exact
       bench cannot show this, because the model follows the same rule.
     - Model self-test ``tests/test_model.py``: the same burst at DC 0,
       +30 and -30 gives the same gain.
   * - S6
     - The feedback delays were not defined across empty input cycles, so
       the RTL and the model could apply a wander or tap update to
       different blocks.
     - Medium
     - Loop latencies count clock cycles, empty ones included. An
       accumulator changes only for a valid adapting block, and the model
       follows the same issue schedule.
     - Bench run workload, with 2.4% empty cycles, bit for bit.

Specification against the plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - N = 3, P = 16 and ten payload blocks, one burst every 30 cycles
       (26 blocks and four idle cycles). The spacing formula gives at most
       183 slots for each of the first 14 bursts and at most 11 are
       outstanding. Each burst holds burst
       control for 103 cycles and brings 26 blocks, so the model's ring
       reaches 256 needed slots while the 14th burst is written, and that
       burst overflows.
     - High
     - Fixed. L is now the number of read cycles that earlier bursts still
       owe: their unread payload blocks, and for a burst not yet in its
       payload its remaining pass reads and D waits.
     - Bench run spacing, with the exact 256-slot boundary and the
       bursts A, B and C.
   * - P2
     - With N = 1, P = 1 and no empty cycles, the first payload block
       leaves 15 cycles later than without training, and with N = 3 and
       P = 64 it leaves 173 cycles later. The interface description
       promises at least (N - 1)(P + D) + D, that is 16 and 176.
     - Low
     - Fixed. A pass spans P - 1 cycles from its first to its last read, so
       the interface now gives the delay as (N - 1)(P + D - 1) + D - 1.
     - Bench run passes.
   * - P3
     - A write takes effect in ``clk`` cycle c and ``rst_n`` falls 0.2 ns
       later. Ready falls about 2.8 ns after the acknowledge level rose, so
       the acknowledge can pass its ``reg_clk`` synchronizer one edge ahead,
       and ``reg_ack`` rises two or three ``reg_clk`` cycles after
       ``rst_n`` fell, with the register back at its reset value. After
       ``reg_rst_n`` falls, ``reg_ack`` can stay high for two ``reg_clk``
       cycles. The interface
       description promises no ``reg_ack`` while either domain is in reset.
     - Medium
     - Fixed in the interface description, which now states the window
       counted from the reset pins: ``reg_ack`` falls within 3 ``reg_clk``
       cycles of ``reg_rst_n``, and after ``rst_n`` falls only an access
       whose acknowledge was already crossing, and which took effect
       before the reset, can be acknowledged within 3 ``reg_clk`` cycles.
     - ``register_port.m``, which models the crossings apart. Bench runs
       reset_clk and reset_reg, which hold ``reg_ack`` to the three-cycle
       windows.
   * - P4
     - STATUS.BUSY is never defined, but the conflict table tells you to
       write STEP, LEVEL and TAP_INIT while BUSY is 0. If BUSY follows the
       queue alone, it falls after the last payload read while that
       burst's loop updates at r+11 and r+12 are still due.
     - Low
     - Fixed. BUSY is 1 while a burst is open or queued, while a block is
       anywhere from the input register to the output register, and while
       the estimator or a loop is still working.
     - Bench run registers reads BUSY while idle, and the spacing run
       reads it after a cut head.
   * - P5
     - The wander loop gain is about 24 x 2\ :sup:`ws` / 1024 x S / 16,
       where S is the taps' sum, since ``b`` is subtracted ahead of the FFE.
       With the 7-cycle delay the loop is stable only below about 0.24. At
       S = 16, ``ws`` = 4 gives 0.375 and a root of 1.05, and in the model a
       baseline step of 8 in the payload then makes I swing between about
       -26,000 and +31,000. At the default ``ws`` = 3, taps that train to a
       sum of 21 or more pass the limit, and the wander then makes payload
       decisions wrong that are right with WANDER_EN at 0.
     - Medium
     - Fixed. Above S = 16 the step drops by one for each doubling of S, and
       the integrator holds while S is 0 or less, so the gain stays below
       0.19 for ``ws`` from 0 to 3 at every sum. The specification states 0
       to 3 as the stable range for every LEVEL, TAP_INIT and trained taps,
       and the default is 3.
     - Model self-tests ``tests/test_model.py``: ``ws`` 0 to 3 settle after
       a baseline step at S = 16 and at sums from 1 to 124, and 4 to 7
       oscillate at S = 16. Bench run wander_gain compares the decisions of
       bursts sent with WANDER_EN at 1 and at 0, and bounds WANDER.
   * - P6
     - Each SDFH flop drives the next scan input from QN, so a chain
       inverts only when its length is odd. The interface description says
       that every chain inverts, which is wrong for a chain of 600 flops.
     - Low
     - Fixed. The interface now says that a chain of odd length inverts.
       Each chain's length comes from the stitching script.
     - Scan shift simulation through every chain. Not built yet.

Release 1.1 counter change
--------------------------

Before release 1.1 made OVERFLOWS and ERRORS saturate, a review worked
concrete cases through the change, given only the interface description,
the specification's sections on overflow, protocol errors and the register
port, and the change itself (findings C1 to C11). The interface
description states the fixes, and the release 1.1 bench covers them,
through the ports only. It cannot load a counter or see the ``clk`` cycle
of a write, which some of the covering tests that the review proposed
need.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Same-cycle write row gives 1, not the number of events. ERRORS is
       0xFFFE. In cycle ``w`` the ``clk`` side writes ERRORS, and the
       block at the inputs (``adc_valid`` high) carries ``burst_start``
       and ``burst_end`` while a burst that is still in its preamble is
       open. That is two protocol errors, ``burst_start`` while a burst
       is open and ``burst_end`` in the preamble. The change gives 0x0002
       afterwards. The Orders and conflicts row says "The counter reads 1
       afterwards: the write clears it and the event counts", so a model
       or testbench built from the interface description expects 0x0001.
       If the same block also carries ``burst_preamble`` of 0 and that
       error counts (see the item on the maximum number of events), the
       change gives 0x0003 and the table 0x0001. The change says that a
       write "still" leaves the count at the number of events, but no
       current text says so. The specification's Protocol errors section
       ("ERRORS counts each of these") supports the count of events.
     - High
     - Replace the outcome of the row with: "The counter reads the number
       of events of that cycle afterwards (at most 1 for BURSTS,
       OVERFLOWS and BLOCKS, at most 3 for ERRORS). The write clears the
       old value, even 0xFFFF, and every event of that cycle counts."
     - Bench run counters, release 1.1: OVERFLOWS and ERRORS cleared at
       0xFFFF during traffic, the read compared with the model's count
       for a write in each ``clk`` cycle of the access, since the write's
       cycle cannot be seen at the ports. Weak for OVERFLOWS, whose
       events come every other cycle.
   * - C2
     - Saturation decided on the old value instead of the sum. ERRORS is
       0xFFFE and a block raises two errors in cycle ``c`` with no write.
       ``min(0x10000, 0xFFFF)`` gives 0xFFFF, as the change's own example
       says. An implementation that adds "unless the count is 0xFFFF", or
       that uses a 16-bit adder, gives 0x0000. ERRORS at 0xFFFD with
       three errors (0x10000) and ERRORS at 0xFFFE with three errors
       (0x10001) give 0xFFFF by the rule, and 0x0000 and 0x0001 in such
       an implementation. After more than 65,535 errors, these are the
       small counts that the change is meant to remove. OVERFLOWS takes
       one event per cycle, so a test of OVERFLOWS alone passes such an
       implementation.
     - High
     - Add to the change: "Saturation is decided on the sum of the value
       and every event of the cycle. 0xFFFE plus 2 or 3, and 0xFFFD plus
       3, give 0xFFFF." The sum needs 17 bits (or a compare of ``base``
       with ``0x10000 - n``).
     - Bench run counters, release 1.1: ERRORS from 0xFFFC, 0xFFFD,
       0xFFFE and 0xFFFF with one and two errors in a cycle. Three in a
       cycle cannot happen (C5).
   * - C3
     - A clear after a read loses events, and the change does not say so.
       ERRORS is 0x0005. Software reads ERRORS, and the ``clk`` side
       samples 0x0005 in cycle ``r``. A block with two errors arrives in
       cycle ``r + 10``. The read is acknowledged, the handshake
       completes, and the next write to ERRORS clears it in cycle ``w``,
       about ``r + 40`` for back-to-back accesses (an access takes about
       6 ``reg_clk`` cycles). ERRORS is 0x0000 afterwards. Software has
       counted 5 errors, there were 7, and nothing shows the 2 that were
       lost. In release 1.0 software can leave the counters running and
       take deltas modulo 2^16, which loses nothing. From release 1.1 a
       counter must be cleared to leave saturation, so each read and
       clear pair has this window.
     - High
     - Add to the counters paragraph: "Events that arrive between a read
       of OVERFLOWS or ERRORS and a later clear are lost, so these
       counters are not exact running totals. Use BURSTS and BLOCKS for
       totals." If exact totals of overflows and errors are needed, the
       write must instead subtract the written value, ``next = min(max(v
       - wdata, 0) + n, 0xFFFF)``. That changes the write rule of release
       1.0 and the claim that a repeated write is harmless, so it needs
       its own review.
     - Interface, Registers, and bench run counters, release 1.1: errors
       between a read and the clearing write are lost.
   * - C4
     - Order of clear, hold and add not given as one rule. OVERFLOWS is
       0xFFFF. In cycle ``w`` the ``clk`` side writes OVERFLOWS and a
       ``burst_start`` finds 16 descriptors queued (one overflow). The
       change, read as a whole, gives 0x0001 afterwards. The rule is
       spread over three sentences, and "holds 0xFFFF once a count would
       pass it" reads as a state with priority. Coded as "if saturated,
       hold, else if written, load the events, else add", the result is
       0xFFFF. Coded as a plain RW register with the write first ("if
       written, clear"), it is 0x0000. A separate saturated flag adds
       state that the write and ``rst_n`` must also clear.
     - Medium
     - State in the change and in the counters paragraph: "In every
       ``clk`` cycle, OVERFLOWS and ERRORS take ``min(base + n,
       0xFFFF)``, where ``base`` is 0 in a cycle with a write to the
       counter and the current value otherwise, and ``n`` is the number
       of events in that cycle. There is no state beyond the 16-bit
       count."
     - Interface, Registers, and bench run counters, release 1.1 (as C1).
   * - C5
     - Maximum number of events per cycle not stated. Take one block with
       ``adc_valid``, ``burst_start``, ``burst_end`` and
       ``burst_preamble`` of 0, while a burst that is still in its
       preamble is open. By the Protocol errors table this is
       ``burst_start`` while open (1), ``burst_end`` in the preamble (2),
       and possibly ``burst_preamble`` of 0 (3). The table does not say
       whether the preamble checks apply to a ``burst_start`` that is
       ignored, and "taken as 1" has nothing to apply to then. So the
       bound is 2 or 3. With no open burst, the same block gives 2 (the
       ``burst_end`` falls on block 0, which is preamble because ``P`` is
       at least 1). The other pairs exclude each other. For OVERFLOWS the
       change implies one per cycle, but neither document says so. The
       refused ring write and the 16-descriptor check act on different
       blocks, and the documents do not give their pipeline stages.
       "Several" in the change sizes neither the adder nor the test.
     - Medium
     - Add to the specification's Protocol errors section: "A block
       raises at most three errors. The checks of ``burst_preamble``
       apply to every ``burst_start`` block with ``adc_valid``, also one
       that is ignored." (Or state the opposite, with a bound of two,
       whichever release 1.0 does.) Add to Ring occupancy and overflow:
       "OVERFLOWS counts at most one burst per cycle." Cite both bounds
       in the change.
     - Interface, Registers (OVERFLOWS at most one event a cycle, ERRORS
       at most two), and bench run counters, release 1.1: a block with
       ``burst_start``, ``burst_end`` and a preamble length inside an
       open preamble adds exactly two. The bench has no assertion on the
       bound.
   * - C6
     - The ID register does not change. A driver for release 1.0 keeps a
       running total of OVERFLOWS from deltas modulo 2^16, which the
       interface description allows ("The counters wrap"). It reads
       0xFFF0 and later 0x0005, and adds 21. On release 1.1, with the
       same traffic, it reads 0xFFF0 then 0xFFFF, adds 15, and because it
       never clears, it adds 0 from then on. ID reads 0x4252_5801 on
       both, so the driver cannot select its arithmetic, and a driver for
       1.1 cannot detect a 1.0 part either.
     - Medium
     - None. The review proposed an ID of its own for release 1.1 (for
       example 0x4252_5802), but the change keeps ID and every other
       register as they are. The interface says that ID reads the same in
       both releases, so software must know the release otherwise.
     - Left open: no test can cover a rule that was not changed.
   * - C7
     - Protocol errors just after ``rst_n`` not settled. ERRORS is
       0xFFFF, and a burst with ``P`` = 8 is in its payload when
       ``rst_n`` is held low for four ``clk`` cycles. Traffic continues,
       and the burst's ``burst_end`` block arrives 20 cycles after
       release, before any ``burst_start``. The Resets table says that
       blocks "are ignored during reset, and after it until the next
       ``burst_start``". Protocol errors says that ``burst_end`` outside
       a burst is ignored and counted, and Sample input uses the same
       word for blocks between bursts, where such a ``burst_end`` does
       count. ERRORS reads 0x0000 by one reading and 0x0001 by the other,
       so a test of a reset while saturated has no expected value.
     - Medium
     - Add to the ``rst_n`` row: "These blocks raise no protocol error"
       (or "raise protocol errors as blocks between bursts do", whichever
       release 1.0 does).
     - Interface, Resets, and bench run counters, release 1.1: ``rst_n``
       during a payload with ERRORS at 0xFFFF gives 0, that burst's
       ``burst_end`` after the reset counts 1, and a later stray
       ``burst_end`` makes 2.
   * - C8
     - What 0xFFFF means is not said. ERRORS is 0xFFFD and two errors
       arrive. The sum lands exactly on 0xFFFF and does not pass it, and
       it reads 0xFFFF. One more error would pass it and reads 0xFFFF as
       well, so the value is well defined. But "holds 0xFFFF once a count
       would pass it" describes the mechanism, and software is not told
       that 0xFFFF means 65,535 or more events.
     - Low
     - Word the rule as a result: "OVERFLOWS and ERRORS read the number
       of events since the last clear or ``rst_n``, or 0xFFFF if that
       number is 65,535 or more."
     - Interface, Registers, and bench run counters, release 1.1: 685
       overflows past 0xFFFF still read 0xFFFF.
   * - C9
     - Counters paragraph and tables still describe wrapping. OVERFLOWS
       is 0xFFFF and one more overflow arrives. The Registers text says
       "The counters wrap", which gives 0x0000, and the change gives
       0xFFFF. The rows of OVERFLOWS and ERRORS do not mention a limit,
       and Orders and conflicts has no row for events at 0xFFFF. Only the
       change names the counters that saturate, so an implementer who
       builds one counter module for all four can apply saturation to
       BURSTS and BLOCKS as well, and a test written from the interface
       description expects the wrap.
     - Low
     - Replace "The counters wrap." with "BURSTS and BLOCKS wrap.
       OVERFLOWS and ERRORS saturate at 0xFFFF." Add "(saturates)" to
       both register rows. Add a row to Orders and conflicts: "Events
       that take OVERFLOWS or ERRORS past 0xFFFF. The counter reads
       0xFFFF until a write or ``rst_n``."
     - Interface, Registers. BURSTS wraps in bench run counters, release
       1.1; BLOCKS wraps only in the model's self-test.
   * - C10
     - "Holds the new value by the time ``reg_ack`` rises" does not hold
       for counters. A write to ERRORS takes effect in cycle ``w``, so
       ERRORS is 0x0000 in ``w + 1``. The acknowledge then crosses to
       ``reg_clk`` and waits two more ``reg_clk`` cycles, about 15
       ``clk`` cycles. Error blocks at ``w + 3`` and ``w + 4`` make
       ERRORS 0x0002 when ``reg_ack`` rises. A test written from the
       Register port text, expecting 0 after a clearing write, fails
       under traffic.
     - Low
     - Add to step 2: "A counter is 0 from the ``clk`` cycle of the
       write, plus the events counted since."
     - Interface, Register port, and bench run counters, release 1.1 (as
       C11).
   * - C11
     - A counter read while events count is missing from Orders and
       conflicts. ERRORS is 0xFFFE, and a two-error block arrives in the
       cycle in which the ``clk`` side samples a read of ERRORS. Either
       0xFFFE or 0xFFFF is "the value of some cycle", but that row names
       only ESTIMATE, TAPS, WANDER and STATUS. Counters also change with
       BUSY at 0 (``burst_end`` outside a burst while idle), so the
       advice to access while BUSY is 0 does not help. A read path tapped
       from the sum before the limit would return 0x0000, which the
       counter never held.
     - Low
     - Add a row: "A read of a counter while events count. The order is
       free. The read gives the value that the counter held in one
       ``clk`` cycle during the access."
     - Interface, Orders and conflicts, and bench run counters, release
       1.1: nine reads of ERRORS while it passes 0xFFFF, each matched
       with the model's trace.

Protocol models
---------------

The Murphi models found these cases. Their traces are in the protocol
models document.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A slot needed until its last read could be written in the cycle of
       that read, so the 1R1W SRAM would see a read and a write of one
       slot. Burst Z (P 64, N 3, 65 blocks) and then burst A (N 2, 600
       blocks), input never idle, reach it at A's P of 52.
     - High
     - A slot stays needed through the cycle of its last read, and the
       occupancy includes it. The model and RTL already behaved so: A
       overflows at P 52 and fits at P 51, with no slot written and read
       in one cycle.
     - Bench run spacing (P 51 and P 52), and a model assertion that no
       slot is written in the cycle it is read.
   * - M2
     - The spacing rule ignored earlier bursts still in their passes. Z as
       above and A with 600 blocks and N 3 overflow at A's P of 19, with a
       true peak of 258 against a formula of about 90.
     - Medium
     - The specification gives the exact peak
       B + (N - 1)(P + D - 1) + D, with B the burst's blocks written
       before its pass 1 begins.
     - Bench run spacing, whose bounds come from the model's exact peak.
   * - M3
     - Counting needed slots, with the write pointer left in place after a
       cut, lets a later burst overwrite a needed slot. Bursts G and H (P
       64, 65 blocks), J (P 1, 200 blocks) and K (P 1, 500 blocks), N 3.
     - High
     - None needed in the design, which counts the span from the oldest
       needed slot to the write pointer, so the cut burst's slots still
       count. K is refused instead (OVERFLOWS 2). The burst model checks a
       variant in which the pointer returns after a cut, and has not been
       run with the specification's rule.
     - Bench run spacing (cut behind the head), and a model assertion
       that no needed slot is overwritten.
   * - M4
     - ``reg_ack`` can rise at the two ``reg_clk`` edges after
       ``reg_rst_n`` falls, and after ``rst_n`` falls an access whose
       acknowledge was crossing can be acknowledged with the write erased.
     - Medium
     - The interface states both windows, three ``reg_clk`` cycles from
       the reset pin.
     - Bench runs reset_reg and reset_clk with the model's traces.
   * - M5
     - With clocks of any ratio, the dropped request can be taken by the
       ``clk`` side after its reset, and its acknowledge taken for the
       reissue.
     - Low
     - Not changed in the design. The specification states the two clock
       facts that exclude it at 1.0625 GHz and 250 MHz. The register-port
       model checks a variant that keeps the request up.
     - None at the ports; the bench runs only the design's clock ratio.

