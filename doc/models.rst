Protocol models
===============

Two Murphi models check the burst buffer's replay rules and the register-port
handshake. They were written alongside the RTL, not ahead of it, so their
findings reached the RTL as later changes or as open rows of the design
review. Each runs at the smallest sizes at which
requests meet on one ring slot, one queue entry or one handshake level, and
each checks ownership, data, order and deadlock. This section tells you what
the models cover, what they leave out, which rules they made explicit
and which counterexamples they found. The rules are those of the
specification (Burst buffer and scheduling, Register port and resets) and the
interface description (Register port, Resets, Orders and conflicts).

Running the models
------------------

Run ``make model`` from the top of the repository, or ``make -f mk/model.mk
model`` on its own. It needs the Debian package ``rumur``. Each model is
translated by rumur, compiled with ``cc -O2 -mcx16 -pthread`` and checked on
four threads, with the outputs in ``build/model/``. The target prints each
step and a progress line every 100,000 states, and it fails if a model finds
an error, leaves a cover point unreached or runs past five minutes. The
counterexample trace of a failing model is in ``build/model/NAME.log``.

These are the results of the models as committed:

================  ========  ============  =====  ================================
Model             States    Rules fired   Time   Result
================  ========  ============  =====  ================================
burst_buffer      391,066   2,489,786     27 s   no error, every cover point hit
register_port     502,262   1,782,703     59 s   no error, every cover point hit
================  ========  ============  =====  ================================

The times are from one run on four threads and vary by about a fifth with
the load on the machine. Both models run well inside the limit, so neither
was cut down further than the sizes below.

Burst buffer model
------------------

``model/murphi/burst_buffer.m`` steps one ``clk`` cycle per rule. The rule
picks the block that enters the input register in that cycle: none, a plain
block, or a block with ``burst_start`` and ``burst_end`` in any combination,
with any ``burst_preamble`` from 0 to one over the maximum and any PASSES from
0 to the maximum. Out-of-range values exercise the protocol-error rules.
Burst control, the write register, the ring, the descriptor queue, RD, RR and
LA follow cycle by cycle. A block's content is a tag naming its burst and its
position, and a slot that is not needed is undefined. A block leaves the model
when it enters G1, because it reaches the soft ports a fixed number of cycles
later.

===========================  ===========  =====
Quantity                     Design       Model
===========================  ===========  =====
Ring slots                   256          4
Largest preamble P           64           2
Largest PASSES N             3            2
Estimator wait D             16           2
Descriptor queue             16           2
Blocks in one burst          any          5
Bursts in one run            any          4
===========================  ===========  =====

These sizes are the smallest at which a head burst overflows on its own
blocks, a burst behind the head overflows, a ``burst_start`` finds the queue
full and a later burst wraps onto the slots that a cut burst gave back.

The model checks the following.

==========  ========================================================================
Property    Check
==========  ========================================================================
Ownership   No slot is written while it is needed, and no slot is read and written in
            one cycle. A read finds its slot holding the block that the reader
            expects. LA is never overwritten, and a block enters G1 with its
            successor in RR unless it has no successor due.
Data        Every block read carries the tag of the burst and position that burst
            control asked for, so every payload block delivered is the block
            written for it.
Order       Payload blocks of a burst reach G1 in order from block P, bursts are
            delivered in arrival order, and ``soft_first`` and ``soft_last`` come
            once each, ``soft_last`` on the block that carried ``burst_end``.
Overflow    Only the youngest burst is cut, and it has delivered nothing. A burst is
            cut only if its peak exceeds the ring (see the spacing rule below).
Deadlock    From every reachable state, with the input quiet for 48 cycles, every
            accepted burst that has seen its ``burst_end`` is delivered completely.
==========  ========================================================================

The deadlock check is an invariant that runs the model forward on a quiet
input, because rumur's liveness property only asks that some continuation
delivers, and a continuation with more input would hide the case of plan
review R1 (a burst followed by silence). A drain that needed more than 48
cycles would show as an error, not as a pass.

The model leaves out the datapath after G1 and the values that a block
carries, the counters and STATUS, the register write that sets PASSES (each
``burst_start`` carries its own N), and a ``clk`` reset in mid-traffic. It uses
one value of D, and a ring of four slots cannot hold the spacing rule's
constant of 3, so the spacing rule in the specification's form was checked on
a ring of six (see the counterexamples).

Register port model
-------------------

``model/murphi/register_port.m`` steps one rising edge of ``reg_clk`` or of
``clk`` per rule, or a change of ``rst_n`` or ``reg_rst_n``, and the two
clocks interleave freely. Each reset passes a two-flop synchronizer and must
be held for four edges of its own clock. The front end, the request,
acknowledge and ready synchronizers, the held address, data and read data, the
hold-off and one register with the values 0 and 1 (reset value 0) are
modelled flop by flop. The host raises a read or a write of either value,
holds it until ``reg_ack``, drops it, and waits for ``reg_ack`` to fall. It
may also drop its request while ``reg_rst_n`` is low. The hold-off is two
``clk`` cycles instead of 16.

=================  ===================================================================
Property           Check
=================  ===================================================================
Ownership          ``reg_ack`` rises only while the host requests, for the access the
                   host made, after the ``clk`` side performed it. The held address
                   and data are stable for two ``clk`` edges when the ``clk`` side
                   takes them, and the held read data for two ``reg_clk`` edges when
                   the front end takes it.
Data               A read returns a value that the register held during the access
                   after the last ``clk`` reset. A write holds in the register when
                   acknowledged and until the next access or a later ``clk`` reset.
Resets             No access is performed while the ``clk`` domain is in reset or its
                   hold-off. ``reg_ack`` does not rise in those states, nor while
                   ``reg_rst_n`` is low, except in the windows given below.
Deadlock           From every reachable state, once the resets are released and the
                   host keeps to the four-phase handshake, ``reg_ack`` rises within
                   40 rounds of edges, with ``clk`` and ``reg_clk`` edges at 1:1,
                   4:1 and 1:4.
=================  ===================================================================

The model leaves out address decoding, the other registers and metastability
as such. A synchronizer samples the level that is present at its edge, and
the free interleaving covers both orders of an edge and a change. It also
leaves out the clock ratio, apart from the two timing rules below.

Rules the specification should state
------------------------------------

Writing the models meant deciding the following. The models check these
rules. The specification took all of them except burst-buffer rule 3 and
register-port rule 5, where it keeps its own rules: the write pointer stays
in place after a cut, and the front end drops its request when ready falls
and issues it again. The RTL follows the specification, so for those two
points the models check a variant of the design, not the design itself.
Keeping the pointer in place only refuses more bursts, since the occupancy
still spans the cut burst's slots, and the bench's cut-behind-the-head case
shows no needed slot overwritten. Dropping the request relies on the two
timing facts of rule 7, which the specification now states. Neither model
has been run with these two rules of the specification.

Burst buffer:

1. A slot stays needed through the cycle of its last read. A write that
   reaches it in that cycle is refused and its burst overflows.
2. A write is refused when the slot at the write pointer is needed, that is
   when the occupancy from the head's oldest needed slot up to the write
   pointer is 256.
3. When a burst is cut, the write pointer returns to the cut burst's first
   slot, so the slots that it held are reused at once.
4. A cut head is always the only burst in the queue. If its cut falls in the
   cycle of its first payload read, that read is dropped, and its blocks at G1
   in that cycle finish their way.
5. A burst that overflows, or whose ``burst_start`` finds the queue full,
   stays open without writing until its ``burst_end``. A ``burst_start`` in
   that time is one "while a burst is open".
6. A ``burst_start`` sees the queue as it stood at the start of its cycle. A
   descriptor freed by a last payload read makes room from the next cycle.
7. The ring peak of a burst is ``W + (N - 1) * (P + D - 1) + D``, counting the
   slot read in the cycle of the write, where ``W`` is the number of the
   burst's blocks written before its pass 1 begins. With the input never
   idle, ``W`` is the number of cycles that the burst waits for every earlier
   burst's last payload read. This replaces the "unread payload blocks" of the
   spacing rule (see B2 below).

Register port:

1. The ``clk`` domain is in reset from the first ``clk`` edge at which its
   synchronized reset acts, and ready is low from that edge.
2. ``reg_ack`` can still rise at the first two ``reg_clk`` edges after the
   ``clk`` domain enters reset, and an access acknowledged then may have been
   erased. It can also rise at the first two ``reg_clk`` edges after
   ``reg_rst_n`` falls, before the front end's reset acts.
3. The ``clk`` reset clears the acknowledge level. The request synchronizer
   takes no reset and follows the request level.
4. The front end raises its request only while the synchronized ready level is
   high and the synchronized acknowledge level is low. It gives ``reg_ack``
   only while both synchronized levels are high.
5. When ready falls, the front end keeps its request up. The ``clk`` side,
   ready again and seeing the request still up, performs the held access once
   more and acknowledges it. This replaces the drop-and-reissue rule (see R3).
6. The ``clk`` side takes a request only while ready is high, not during the
   hold-off.
7. Ready stays low until ``reg_clk`` has sampled it low twice, and
   ``reg_rst_n`` stays low until ``clk`` has sampled the request level low
   twice. At 1.0625 GHz and 250 MHz the four-cycle resets and the 16-cycle
   hold-off give both. Ready stays low for at least 20 ns, and two
   ``reg_clk`` samples take at most 12 ns. The request level stays low for
   at least 16 ns, and two ``clk`` samples take at most 3 ns. A change of
   either clock must keep these margins.

Counterexamples of the specification
------------------------------------

Each counterexample below was found by a model with the specification's rule
as written. The traces list one block per ``clk`` cycle at the ports,
starting at cycle 0, or one event per line for the register port. The full
size traces were worked out with the model's own rules and are the bench runs
to add.

B1. A slot freed in the cycle of its last read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ring occupancy and overflow says that a slot is needed "until its last
read", and Orders and conflicts says that a read and a write of one slot in
one cycle cannot happen. If the slot counts as free in the cycle of its last
read, the write pointer can reach it in that cycle, and the 1R1W SRAM sees a
read and a write of one address. The model found this at ring 4, D 2:

==========  ==================================================================
Cycle       Ports
==========  ==================================================================
0           ``burst_start``, ``burst_preamble`` 0 (taken as 1), PASSES 2 (A)
1           ``burst_end``, so A has one payload block
2           ``burst_start``, ``burst_preamble`` 0, PASSES 0 (taken as 1) (B)
3 to 5      blocks of B
==========  ==================================================================

B's fourth block is written to slot 1 in the cycle of A's payload read of
slot 1. Fix: rules 1 and 2 above. At full size, present blocks in every
cycle: burst Z with P 64 and PASSES 3, 65 blocks, then at once burst A with
PASSES 2 and 600 blocks. Write CONTROL.PASSES to 2 after Z's ``burst_start``
is taken and before A's. With A's P at 51 nothing overflows and A delivers 549
payload blocks. With P at 52 the write of A's block 308 meets A's first
payload read on one slot. The bench must see A overflow there (OVERFLOWS 1, no
soft value of A), while Z delivers its payload block.

B2. The spacing rule ignores the passes of earlier bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spacing rule predicts a peak of ``L + (N - 1) * P + N * D + 3``, with
``L`` the unread payload blocks of earlier bursts. An earlier burst that is
still in its passes holds its preamble slots and delays the new burst's pass 1
by its remaining passes and waits, none of which ``L`` counts. The model,
with the check "a burst that keeps the spacing rule never overflows", found
this at ring 6, D 2:

==========  ==================================================================
Cycle       Ports
==========  ==================================================================
0           ``burst_start``, P 2, PASSES 0 (A)
1           no block
2, 3        blocks, ``burst_end`` on cycle 3
4           ``burst_start``, P 2, PASSES 2 (B)
5, 6        blocks, ``burst_end`` on cycle 6
7           ``burst_start``, P 0, PASSES 0 (C, predicted peak 6)
8 to 12     blocks, ``burst_end`` on cycle 12
==========  ==================================================================

C overflows in the next cycle. Fix: rule 7 above, which the committed model
checks for every burst that overflows after its pass 1 began. At full size,
with PASSES left at 3: burst Z with P 64 and 65 blocks, then at once burst A
with 600 blocks. The specification's formula gives A a peak near 90. With A's
P at 18 nothing overflows. With P at 19 A overflows when its block 275 is
written, in the wait before its payload, because its exact peak is 258
(``W`` is 174).

B3. Counting needed slots after a cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ring occupancy and overflow refuses a write "with 256 slots needed" and says
nothing of the write pointer after a cut. If the pointer stays where it was
and the check counts needed slots, the slots that a cut burst gave back lie
between the head's slots and the write pointer, so fewer than 256 are needed
while the pointer already stands on the head's oldest needed slot. The model
found this at ring 4, D 2, with four bursts:

==========  ==================================================================
Cycle       Ports
==========  ==================================================================
0, 1        A: ``burst_start`` P 0, PASSES 2, then ``burst_end``
2, 3        no block
4 to 6      B: ``burst_start`` P 2, PASSES 2, block, ``burst_end``
7, 8        C: ``burst_start`` P 0, PASSES 0, then ``burst_end``
9 to 11     D: ``burst_start`` P 0, PASSES 0, then two blocks
==========  ==================================================================

C overflows on its second block. D's third block then goes to the slot that
holds B's payload block, in the cycle that B reads it. Fix: rules 2 and 3 above. At full size, with PASSES at
3: bursts G and H with P 64 and 65 blocks each, J with P 1 and 200 blocks,
and K with P 1 and 500 blocks, back to back. J overflows when its block 191
is to be written, while H is still in its passes. The bench must see G, H and
K delivered intact and OVERFLOWS 1. With the write pointer left in place,
K's first 65 blocks would overwrite H's slots before H reads them.

R1. ``reg_ack`` while ``reg_rst_n`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface says that the block gives no ``reg_ack`` while either domain is
in reset. The front end's reset passes a two-flop synchronizer, so
``reg_ack`` can rise at the two ``reg_clk`` edges after ``reg_rst_n`` falls.
Trace: the host raises a read, the ``clk`` side performs it, the acknowledge
level reaches the second synchronizer flop, ``reg_rst_n`` falls, and
``reg_ack`` rises at the next edge. Bench run: find the edge at which a read
is normally acknowledged, drive ``reg_rst_n`` low 1 ns after the edge before
it, and expect ``reg_ack`` to rise once and fall by the third edge after
``reg_rst_n`` fell. Fix: rule 2 above, in the interface's Register port and
Resets sections.

R2. An acknowledge after a ``clk`` reset erased the write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification says that an acknowledge always means that the access took
effect after the last ``clk`` reset, and the interface that an acknowledged
write always holds. No design can give that. The acknowledge and the ready
level cross in separate synchronizers, so a ``clk`` reset that begins after
the acknowledge level entered the front end's synchronizer erases the write
before ``reg_ack`` rises. Trace: the host raises an access, the ``clk`` side
performs it and raises its acknowledge level, ``rst_n`` falls, the
acknowledge passes both synchronizer flops, the ``clk`` domain enters reset
and clears the register, and ``reg_ack`` rises at the next ``reg_clk`` edge.
With the reset one ``reg_clk`` edge earlier, ``reg_ack`` still rises at the
second edge after it. Bench run: write CONTROL with 0, drive ``rst_n``
low 1 ns after the ``reg_clk`` edge that is two edges before the normal
acknowledge, release it after four cycles, and read CONTROL once the hold-off
has passed. It reads 0x1B although the write was acknowledged. Fix: rule 2
above, with the statement that an access acknowledged within two ``reg_clk``
cycles after the ``clk`` domain enters reset, about 11 ns after ``rst_n``
falls, may be lost. The bench must treat such an access as lost and must
still see every later acknowledge hold.

R3. The drop-and-reissue rule takes a stale acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register port and resets makes the front end lower its request when ready
falls, wait for the acknowledge level to fall and for ready, and issue the
access again. The ``clk`` side can leave reset and its hold-off while its
request synchronizer still holds the request that the front end is dropping,
and perform it. The front end then sees the acknowledge low and ready high,
issues again, and takes the acknowledge that belongs to the dropped issue.
The trace:

#. The host raises a read. ``rst_n`` falls and the ``clk`` domain enters
   reset, while the front end still sees ready high.
#. The front end raises its request. ``rst_n`` rises, the ``clk`` side
   samples the request and comes out of the hold-off.
#. The front end sees ready low and drops its request.
#. The ``clk`` side, which has not yet seen the drop, performs the read.
#. The front end sees ready high and the acknowledge still low, and issues
   again. The acknowledge of the dropped issue then reaches it, and it raises
   ``reg_ack``.

With the check on the held read data removed, the same rule lets the ``clk``
side drop the acknowledge and perform the read again while the front end is
taking ``reg_rdata``. At the design's clock rates the front end's drop reaches
the ``clk`` side about 5 ns before the hold-off ends, so the bench cannot
replay this. The rule holds only by that margin, which the specification does
not state. Fix: rule 5 above, which needs only rule 7. The bench run that
covers it resets ``clk`` alone for four cycles while a read waits for its
acknowledge, and checks that the read is acknowledged once with the value
held after the reset.

R4. Resets of the acknowledge level and the request synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification makes every flop take a synchronous reset, except the held
address, data and read data. Two flops must be decided separately, and the
model shows both ways.

- If the acknowledge level is kept through a ``clk`` reset, the front end
  acknowledges a write that the reset erased once ready returns, well outside
  the window of R2. The ``clk`` reset must clear it, so that the ``clk`` side
  performs the access again. Bench run: as in R2, but with ``rst_n`` driven
  low right after the ``clk`` side performs the write and before the
  acknowledge reaches the front end. The read back after the hold-off must
  return the written value.
- If the request synchronizer is reset, it refills from the old request level
  after a ``clk`` reset and can present it while the front end is loading the
  next access, so the ``clk`` side takes held data that is changing. The
  trace needs two ``clk`` resets during one access and a new access right
  after an acknowledge in the R2 window, 50 events in all, and is in the
  model's history rather than a bench run. The request synchronizer must
  follow only the request level.

Fix: rule 3 above.

Modelling slips
~~~~~~~~~~~~~~~

These errors were in the models, not in the rules, and were fixed there.

========================================================  ===============================================
Counterexample                                            Fix
========================================================  ===============================================
A cut head dropped the previous burst's payload blocks    Drop only the cut burst's blocks from RD, RR
still in RD and RR                                        and LA
Reloading the same held value counted as a change of      Count a change only when the value changes
the held data
``reg_ack`` before the ``clk`` reset had acted was        The domain is in reset from its first reset
counted as one during reset                               edge (rule 1)
The reset window was counted from the last edge of a      Count it from the first reset edge
long reset, which excused acknowledges during it
A host that dropped its request in reset left no value    Check only accesses that the host still holds
for the read check
A first replacement of the retry rule ignored the         Give ``reg_ack`` on both levels high (rule 4),
acknowledge falling while ready was low and deadlocked    found by the deadlock invariant
========================================================  ===============================================

The first burst model kept the fields of delivered bursts and reached 37
million states in 26 minutes at the committed sizes. Undefining them brought
it to the figure above.

How the checks were seen to fail
--------------------------------

Each check was made to fail once on a deliberately broken copy of the model,
besides the counterexamples above:

- Holding the ``burst_end`` block in LA for a successor fails the deadlock
  invariant after two cycles (plan review R1).
- Removing the overflow check fails the one-slot check.
- Reading payload one slot off fails the slot check ("read of a free slot").
- Releasing a payload block from LA without its successor fails the look-ahead
  check.
- Withholding ``reg_ack`` for writes of 1 fails the register port's deadlock
  invariant.
- Releasing ``reg_rst_n`` or raising ready without the timing rule of rule 7
  fails the held-data check and the read-data check.

``make model`` itself fails on a model with an error, on a time limit of 5 s
and without rumur installed.
