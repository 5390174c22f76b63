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
burst_buffer      391,066   2,489,786     25 s   no error, every cover point hit
register_port     734,689   2,550,922     157 s  no error, every cover point hit
================  ========  ============  =====  ================================

The figures are from one run of ``make -f mk/model.mk model
MODEL_THREADS=4`` on a shared machine. The times vary with its load, and
another run of the same register-port model took 151 s. Nearly all of that
time goes into the deadlock invariant, which runs the model on from every
state. Without it the register-port states are explored in a few seconds.
Both models run inside the limit at the sizes below. The register-port
model writes only the value 1 to stay there (see its section).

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
be held for four edges of its own clock. The front end is modelled flop by
flop as in the RTL: its five states, ``reg_ack``, the spent level with
``reset_held`` and the two samples of ``reg_req``, and the acknowledge and
ready synchronizers. So are the request synchronizer, which the ``clk`` reset
clears, the held address, data and read data, the hold-off and one register
with the values 0 and 1 (reset value 0). The hold-off is two ``clk`` cycles
instead of 16.

The front end takes a request that is not spent while it sees ready high and
the acknowledge low, and raises its request level (REQUEST). It raises
``reg_ack`` at the third edge that sees both levels high (CONFIRM_FIRST,
CONFIRM_SECOND). If ready falls before that, it lowers its request level,
returns to IDLE and issues the access again once the acknowledge has fallen
and ready is back. In ACKNOWLEDGE, ``reg_ack`` and the request level fall
together when ``reg_req`` or the synchronized ready falls. The spent level
is set at the edge at which ``reg_ack`` rises, and at the first ``reg_clk``
edge of a front-end reset if ``reg_req`` was high at that edge and at the two
edges before it. It is cleared at every edge that samples ``reg_req`` low.

The host raises a read or a write of the value 1 and holds ``reg_req`` until
it samples ``reg_ack`` high. It then lowers ``reg_req`` at once or keeps it
high for any number of edges, across a reset of either side or of both, and
lowers it when it chooses. It raises its next request at or after the edge
at which it samples ``reg_ack`` low. Around a ``reg_rst_n`` reset it may do
three more things:

- It lowers any request while ``reg_rst_n`` is low.
- It gives up a cut request at any later edge. A request is cut when it was
  high as ``reg_rst_n`` fell and is still high at the third edge after the
  fall.
- It raises a request at the first or second edge after the fall, which the
  interface advises against, but only if it was idle before that edge
  (register-port rule 10).

=================  ===================================================================
Property           Check
=================  ===================================================================
Ownership          ``reg_ack`` rises only while the host requests, once per request,
                   for the access that the host is making at that time, with the
                   read data of that access, after the ``clk`` side performed it.
                   The held address and data are stable for two ``clk`` edges when
                   the ``clk`` side takes them, and the held read data for two
                   ``reg_clk`` edges when the front end takes it.
Single access      The ``clk`` side performs an access at most once between two
                   ``clk`` resets and never after its acknowledge, whether or not
                   the host still holds ``reg_req``. This includes an access
                   acknowledged in the window after ``rst_n`` falls. A write
                   acknowledged before a ``clk`` reset is not performed again
                   after it. A request raised in the first two edges after
                   ``reg_rst_n`` falls may also be performed once before the
                   front-end reset acts (rule 10).
Early request      A request raised in the first two edges after ``reg_rst_n`` falls
                   is acknowledged only after the front-end reset has acted.
Data               A read returns a value that the register held during the access
                   after the last ``clk`` reset. A write holds in the register when
                   acknowledged and until the next access or a later ``clk`` reset.
Resets             No access is performed while the ``clk`` domain is in reset or its
                   hold-off. ``reg_ack`` does not rise in those states, nor while
                   ``reg_rst_n`` is low, except in the windows given below.
Deadlock           From every reachable state, once the resets are released and the
                   host keeps to the four-phase handshake and gives up a cut
                   request, ``reg_ack`` rises within 40 rounds of edges, with
                   ``clk`` and ``reg_clk`` edges at 1:1, 4:1 and 1:4. This covers
                   a request raised in the first two edges after the fall.
=================  ===================================================================

The model has 21 cover points. They show that the host holds ``reg_req``
after ``reg_ack`` across a ``reg_rst_n`` reset, across a ``rst_n`` reset and
across both, and that ``reg_ack`` falls while ``reg_req`` is still held. They
show the front end dropping its request on a fall of ready, both before the
acknowledge and while it is confirmed, and issuing the access again, also
after the ``clk`` side had performed it and a ``clk`` reset had erased it.
At the first reset edge they show a level that is spent and a level raised
after the fall that is not. They show a request raised at the third edge
after the fall, a cut request given up after ``reg_rst_n`` rises, and a
request raised in the first two edges that is performed before the reset,
taken again after it and acknowledged. The cover for that acknowledge is
hit in the deadlock check, which runs the model on from each state. Two
cover points of the earlier model changed. "reg_req high at the first
reg_rst_n reset edge" became the pair for spent and not spent. "Access
performed again after a clk reset" no longer applies, because the front end
lowers its request when ready falls, so the ``clk`` side never performs one
request level twice. The cover for an access erased by a ``clk`` reset and
issued again replaces it.

The model leaves out address decoding, the other registers and metastability
as such. A synchronizer samples the level that is present at its edge, and
the free interleaving covers both orders of an edge and a change. A fall of
``reg_rst_n`` is therefore always seen by the next ``reg_clk`` edge, so the
front end's first reset edge is always the third edge that the host counts.
R6 below shows what happens when the synchronizer sees the fall one edge
later. The ``clk`` side performs an access and raises its acknowledge level
at one edge, where the RTL registers the access twice before the level
rises. The model also leaves out the clock ratio, apart from the timing
rules 7 and 9 below, and it lets ``rst_n`` be asserted again at once after
its release. The host writes only the value 1, which differs from the reset
value, to keep the run inside the limit. A write lost to a reset or performed
again still shows in the register, and the single-access check does not
depend on the value.

The host never lowers ``reg_req`` for a single edge inside the first three
edges after a fall, because it raises a request in that window only from
idle. The newer of the two samples of ``reg_req`` therefore never decides
whether a level is spent, and a front end that reads only the older sample
passes the model too. A host that gives up a request at the first edge and
raises a new one at the second would exercise it, but that host can take a
stale acknowledge (R5).

Rules the specification should state
------------------------------------

Writing the models meant deciding the following. The models check these
rules. The specification took all of them except burst-buffer rule 3, where
it keeps its own rule: the write pointer stays in place after a cut. The RTL
follows the specification, so for that point the burst-buffer model checks a
variant of the design, not the design itself. Keeping the pointer in place
only refuses more bursts, since the occupancy still spans the cut burst's
slots, and the bench's cut-behind-the-head case shows no needed slot
overwritten. The burst-buffer model has not been run with the
specification's rule. The register-port model follows the RTL's front end,
so its rule 5 is the specification's drop and reissue and it checks the
design itself. The specification gives the timing of rule 7 as a margin in
nanoseconds, and it asks for two cycles in rule 9 where the model needs one.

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
3. The ``clk`` reset clears the acknowledge level and the request
   synchronizer, which then refills from the request level. With the drop
   and reissue of rule 5 this is safe. With a front end that keeps its
   request up when ready falls it is not (see R4).
4. The front end raises its request only while the synchronized ready level is
   high and the synchronized acknowledge level is low. It gives ``reg_ack``
   only while both synchronized levels are high.
5. When ready falls while an access waits for its acknowledge, the front end
   lowers its request, waits for the acknowledge level to fall and for ready
   to return, and issues the same access again. It raises ``reg_ack`` only at
   the third edge that sees both levels high, so a ``clk`` reset just after
   the access is seen first. The drop relies on rule 7 (see R3).
6. The ``clk`` side takes a request only while ready is high, not during the
   hold-off.
7. Ready stays low until ``reg_clk`` has sampled it low three times and
   ``clk`` has then sampled the request level twice, and ``reg_rst_n`` stays
   low until ``clk`` has sampled the request level low twice. A front end
   that lowers its request because ready fell does so by the third sample,
   so the ``clk`` side never takes a request level that was already lowered.
   At 1.0625 GHz and 250 MHz the four-cycle resets and the 16-cycle hold-off
   give both. Ready stays low for at least 18.8 ns, and three ``reg_clk``
   samples and two ``clk`` samples take at most 13.9 ns. The request level
   stays low for at least 16 ns, and two ``clk`` samples take at most 3 ns.
   A change of either clock must keep these margins. The model counts its
   hold-off only from the third sample and lets the ``clk`` side take a
   request on the ready level of the edge before, as the RTL's registered
   ready does.
8. A ``reg_req`` level is spent when ``reg_ack`` rises for it, or when it has
   stayed high from the fall of ``reg_rst_n`` to the first ``reg_clk`` edge of
   the front-end reset, that is when it is high at that edge and at the two
   edges before it. A spent level starts no access until an edge samples
   ``reg_req`` low. When ready falls after ``reg_ack`` rose, the front end
   lowers ``reg_ack`` and its request together.
9. Once released, ``reg_rst_n`` stays high until a ``reg_clk`` edge has
   sampled it high. The model is run with two edges, as the documents ask,
   and passes with one as well. A release that no edge samples is one reset
   to the front end, which marks only one first reset edge, but two resets to
   a host that counts edges from each fall. Such a host gives up as cut a
   request that the front end takes after the reset, and the host's next
   request is acknowledged for that access.
10. A request raised at the first or second edge after ``reg_rst_n`` falls is
    not spent, so the front end takes it after the reset and acknowledges it
    once. One raised at the first edge can also be taken at the second, an
    edge before the reset acts, and the ``clk`` side may then perform it
    before the reset and again after it. Accesses are idempotent, so this is
    harmless. A host may raise a request in those two edges only if it was
    idle before them, because a host that gives up a request at the first
    edge and raises a new one at the second can take the acknowledge of the
    cut access as its own (see R5). The interface's advice to raise no
    earlier than the third edge avoids both cases. Both hold only for a fall
    that the reset synchronizer sees at the next edge (see R6).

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
taking ``reg_rdata``. At the design's clock rates the front end's drop
reaches the ``clk`` side about 5 ns before the hold-off ends, so the bench
cannot replay this. The rule holds only by that margin, which the
specification now states. Fix: the timing of rule 7. The model now follows
the drop and reissue of rule 5 and passes under that timing. The bench run
that covers it resets ``clk`` alone for four cycles while a read waits for
its acknowledge, and checks that the read is acknowledged once with the
value held after the reset.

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
  after a ``clk`` reset. A front end that keeps its request up when ready
  falls can then have that level presented while it loads the next access,
  so the ``clk`` side takes held data that is changing. The trace needs two
  ``clk`` resets during one access and a new access right after an
  acknowledge in the R2 window, 50 events in all, and is in the model's
  history rather than a bench run. The RTL resets the synchronizer, and its
  front end lowers the request level before ready returns, so the model as
  it stands finds no such case.

Fix: rule 3 above.

R5. A request raised again at the second edge after ``reg_rst_n`` falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface asks you to raise a new request no earlier than the third
``reg_clk`` edge after ``reg_rst_n`` falls. The front end does not look at
``reg_req`` while it confirms an acknowledge, so a host that ignores this
after giving up a request can take the acknowledge of the cut access as its
own. The model finds this when its host may raise a request at the edge at
which it samples ``reg_ack`` low in the first two edges as well:

#. The host raises a read. The ``clk`` side performs it, and the front end
   sees the acknowledge (CONFIRM_FIRST).
#. ``reg_rst_n`` falls. At the first edge the host lowers ``reg_req`` and the
   front end moves to CONFIRM_SECOND.
#. At the second edge the host samples ``reg_ack`` low and raises a new
   read. The front end raises ``reg_ack`` for the cut read.
#. At the third edge the host samples ``reg_ack`` high and takes it, with the
   cut read's data, as the acknowledge of the new read. The front-end reset
   acts at the same edge.
#. The new read was low at the second edge, so it is not spent. The front
   end takes it after the reset and acknowledges it, and the host takes that
   acknowledge for its next request.

The interface's advice prevents this, so nothing changes in the design, and
being outside the interface it has no bench run. Rule 10 says what a host
that was idle may do, and the model's host keeps to it.

R6. A fall of ``reg_rst_n`` that the synchronizer sees an edge late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface and the specification count ``reg_clk`` edges from the fall of
``reg_rst_n``. An acknowledge already due may rise before the third edge, you
raise a new request no earlier than that edge, and the front-end reset acts
at it. ``reg_rst_n`` is asynchronous, so a fall just before an edge can be
missed by the first flop of the reset synchronizer at that edge, and the
reset then acts at the fourth edge. A copy of the model in which that flop
may miss a fall at the next edge, with a host that keeps to the interface,
found the following:

#. The front end is confirming the acknowledge of a read when ``reg_rst_n``
   falls, and the synchronizer misses the fall at the first edge.
#. The host lowers ``reg_req`` at the second edge and raises a new read at
   the third.
#. ``reg_ack`` rises at the third edge for the cut read, and the host takes
   it at the fourth as the acknowledge of its new read.
#. The new read is not spent, so it is acknowledged again after the reset,
   and the host takes that acknowledge for its next request.

In the same copy a read raised at the first edge after the fall, as rule 10
allows, is spent at the fourth edge and never taken. The copy fails, so it
is not kept. The counts hold only for a fall that meets the setup time of
the synchronizer's first flop. The interface now counts edges from the
first edge that samples the new level, and asks a host that cannot tell
which edge that was to allow one edge more. No bench run drives a fall that
misses an edge.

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
- Counting the hold-off from the second sample of ready low instead of the
  third fails the single-access check: a write acknowledged as the ``clk``
  domain enters reset is performed again after the reset.

The register-port items above were run on earlier versions of its model.
The following were run on the model as it stands. Where a check is named,
the other checks, the two invariants included, were switched off.

- A spent level that a reset never sets fails the checks that ``reg_ack``
  rises once per request, that it rises for the access that the host is
  making, and that an access is performed at most once between ``clk``
  resets. In each a read held high across ``reg_rst_n`` is taken again after
  the reset.
- The earlier rule, which spends any level that is high at the first reset
  edge, fails the deadlock invariant within ten states: a read raised at
  the first edge after the fall is spent and never taken. With the deadlock
  invariant switched off it passes the three checks above. Reading only the
  newer of the two samples fails in the same way, and reading only the older
  one passes (see the register-port model).
- Lowering only ``reg_ack`` when ready falls in ACKNOWLEDGE, and keeping the
  request up, fails the checks that no access is performed after its
  acknowledge and that no write acknowledged before a ``clk`` reset is
  performed again. In both, ``rst_n`` falls while the acknowledge crosses,
  ``reg_ack`` rises in the window of R2, and the ``clk`` side performs the
  access again after the reset.
- Counting the issues of an early request without starting afresh after the
  reset fails the single-access check (rule 10).
- A host that raises a new request at the second edge after giving up one at
  the first fails the ownership check (R5).
- Releasing ``reg_rst_n`` without a ``reg_clk`` edge sampling it high fails
  the ownership check (rule 9).

``make model`` itself fails on a model with an error, on a time limit of 5 s
and without rumur installed.
