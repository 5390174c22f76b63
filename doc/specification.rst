Upolu-BRX specification
=======================

Upolu-BRX is the burst receiver of one upstream port of a 50G-PON OLT. Each
cycle of the 1.0625 GHz compute clock it can take one block of 24 eight-bit
ADC samples. For every burst it measures the DC level and amplitude of the
preamble, trains a baseline-wander canceller and a four-tap feed-forward
equalizer (FFE) by replaying the preamble from a 256-slot burst buffer, and
then plays the payload through the trained datapath. The slicer sends one
4-bit soft value per sample to the LDPC decoder. A register port on its own
250 MHz clock sets the training and reads status and counters.

The block is one flat hard macro on ASAP7. Ports, registers, resets and the
orderings that a user can observe are specified in the Upolu-BRX interface
document. This document gives the arithmetic, the pipeline and the
scheduling rules that the reference model follows bit for bit, and then the
clocking and test plan. The floorplan and power plan is in the Upolu-BRX
floorplan document.

Terms
-----

A *block* is the 24 samples presented with ``adc_valid`` in one cycle. Lane
``i`` of block ``n`` is sample ``24n + i``. A *burst* starts with the block
that carries ``burst_start`` and ends with the block that carries
``burst_end``. Its first ``P`` blocks (``burst_preamble``, 1 to 64) are the
*preamble* and the rest is the *payload*, at least one block. A *pass* is
one read of the whole preamble from the ring. ``N`` (1 to 3) is the number
of passes. A *sequence* is one pass, or the payload.

All numbers are two's complement unless marked unsigned. ``rnd(v, k)`` is
``v`` divided by ``2**k`` and rounded half up, that is
``floor((v + 2**(k-1)) / 2**k)`` for ``k > 0`` and ``v`` for ``k = 0``.
``satN(v)`` clips ``v`` to the range of an ``N``-bit signed number and
``usatN(v)`` to the range of an ``N``-bit unsigned number. Every narrowing
in the datapath is a ``rnd`` followed by a ``sat``.

Datapath
--------

Numbers
~~~~~~~

==================  =======================  ==============  ==============================
Quantity            Symbol                   Format          Range
==================  =======================  ==============  ==============================
ADC sample          ``x``                    signed 8        -128 to 127
DC estimate         ``dc``                   signed 8        -128 to 127
DC-free sample      ``d = x - dc``           signed 9        -255 to 255, exact
Gain                ``g``                    unsigned 8      gain ``g / 128``
Gain-stage output   ``a``                    signed 6        ``sat6(rnd(d * g, 7))``
Wander value        ``b``                    signed 6        ``sat6(rnd(I, 10))``
Wander integrator   ``I``                    signed 16       saturating
FFE input           ``v``                    signed 6        ``sat6(a - b)``
Tap                 ``c(k)``                 signed 6        tap ``c / 16``
FFE output          ``y``                    signed 6        ``sat6(rnd(sum, 4))``
Slicer level        ``T``                    unsigned 5      register LEVEL, default 16
Decision            ``s``                    signed 6        ``+T`` if ``y >= 0``, else ``-T``
Residual            ``e = y - s``            signed 7        exact
Soft value          ``q``                    signed 4        ``sat4(rnd(y, 2))``
Tap accumulator     ``A(k)``                 signed 14       ``c(k) = sat6(rnd(A(k), 8))``
Signal power        ``W``                    unsigned 11     leaky mean of ``v**2``
==================  =======================  ==============  ==============================

Gain and DC stage
~~~~~~~~~~~~~~~~~

Every lane subtracts the burst's DC value and multiplies by its gain::

    d = x - dc
    a = sat6(rnd(d * g, 7))

The stage runs 25 lanes: the 24 lanes of block ``n`` and the *look-ahead
lane*, which is lane 0 of block ``n + 1`` (see `Look-ahead and boundary
values`_). The look-ahead lane is corrected with the DC, gain and wander
values of block ``n``.

Baseline-wander canceller
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane, the look-ahead lane included, subtracts the wander value::

    b = sat6(rnd(I, 10))
    v = sat6(a - b)

For every block that adapts the wander loop, the residuals of its 24 lanes
are summed and the integrator moves by that sum, shifted left by the wander
step ``ws`` (register STEP, 0 to 7) less a reduction ``r`` that follows the
sum ``S`` of the taps in use::

    R = e(0) + e(1) + ... + e(23)
    S = c(k0) + ... + c(k1)
    r = max(0, n - 4), where n is the number of bits of S - 1
    I = sat16(I + R * 2**max(0, ws - r))    if S > 0
    I unchanged                             if S <= 0

``r`` is 0 for ``S`` up to 16, 1 up to 32, 2 up to 64 and 3 above. A positive
offset at the slicer gives positive residuals, raises ``I`` and so lowers
``v``. Since ``b`` is subtracted ahead of the FFE, one block moves the slicer
input by about ``24 * S * 2**max(0, ws - r) / 16384`` times the offset, which
is ``24 * 2**ws / 1024`` at ``S = 16``. With the 7-cycle loop delay the loop is
stable while that gain is below about 0.24. The reduction keeps it at most
``24 * 2**ws / 1024`` for every ``S`` from 1 to 124 when ``ws`` is 3 or more,
and at most 0.19 when ``ws`` is less, so steps from 0 to 3 are stable for
every LEVEL and TAP_INIT and for any taps that training reaches. Steps of 4
and more are accepted by the register but make the loop oscillate for most
sums, since at ``ws = 4`` the gain already reaches 0.375. The default is 3. A
sum of 0 or less would turn the loop's feedback positive, so the integrator
then holds.

Feed-forward equalizer and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane ``i`` of block ``n`` forms::

    sum(i) = c(k0) * v(i - k0) + ... + c(k1) * v(i - k1)
    y(i)   = sat6(rnd(sum(i), 4))

The tap positions ``k`` are 0 and 1 for TAPS = 2, -1, 0 and 1 for TAPS = 3
and -1 to 2 for TAPS = 4. Position -1 is the pre-cursor. ``v(24)`` is the
look-ahead lane, ``v(-1)`` and ``v(-2)`` are lanes 23 and 22 of the previous
block of the same sequence. The slicer then gives::

    s(i) = +T if y(i) >= 0 else -T
    e(i) = y(i) - s(i)
    q(i) = sat4(rnd(y(i), 2))

``q(i)`` goes out on ``soft_data[4i+3:4i]`` for payload blocks.

NLMS engine
~~~~~~~~~~~

The taps adapt at the four lanes ``L`` = 3, 9, 15 and 21, where every
neighbour that a tap needs lies in the same block. For every block that
adapts the taps, and for each tap position ``k``::

    S(k) = sum over L of e(L) * v(L - k)
    A(k) = sat14(A(k) - rnd(S(k) * 2**ms, p))
    c(k) = sat6(rnd(A(k), 8))

``ms`` is the NLMS step (register STEP, 0 to 7). ``p`` is the power shift,
the position of the leading one of the signal power ``W`` (0 when ``W`` is 0
or 1). ``W`` is a leaky mean of the squared FFE input at the same lanes,
updated by the same blocks after ``p`` is taken::

    Q = v(3)**2 + v(9)**2 + v(15)**2 + v(21)**2
    W = usat11(W + rnd(Q - 4 * W, 6))

The step shifts left before the power shift divides, so that a small
update is not rounded away. The step range is derived in `NLMS step
range`_.

DC and gain estimator
~~~~~~~~~~~~~~~~~~~~~

The estimator reads the raw samples of pass 1 at the input of the gain
stage, so that neither estimate depends on the other. With
``k = floor(log2(P))``, it takes the last ``2**k`` preamble blocks (the
*measure window*; the first blocks of a burst carry the most settling). Over
the ``M = 24 * 2**k`` samples of the window it forms the sum ``X``, the
largest sample ``xmax`` and the smallest ``xmin``, and computes::

    dc = sat8(rnd(X * 683, 14 + k))
    h  = (xmax - xmin + 1) >> 1
    g  = 255                                   if h = 0
    g  = min(255, floor((256 * G + h) / (2 * h)))   otherwise

The estimator restarts at the first block of each measure window, and its
results change only when the last block of a window has passed.
``683 / 16384`` stands for ``1/24`` (the error is 0.05%). ``h`` is half the
peak-to-peak swing, which does not depend on the DC level, and ``g`` is the
rounded quotient ``128 * G / h``, which maps the peak to the gain target
``G`` (register LEVEL, default 16). The equalizer then sets the decision
level through its main tap.

Burst state and when it is loaded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each burst's state is loaded once, in the *load cycle*: the cycle in which
the first read after pass 1 is issued (the first read of pass 2, or the
first payload read when N is 1). At the end of the load cycle:

==========================  ==========================================
State                       Loaded value
==========================  ==========================================
``dc``, ``g``               the estimator's results for this burst
``I``                       0
``A(k)``                    ``TAP_INIT`` value of tap ``k`` times 256
``W``                       ``T * T``
==========================  ==========================================

Before its first load, and after reset, ``dc`` is 0, ``g`` is 128, ``I`` is
0, ``A(k)`` is the reset value of ``TAP_INIT`` times 256 and ``W`` is 256.

Which blocks adapt
~~~~~~~~~~~~~~~~~~

Pass 1 measures DC and gain only. Its blocks travel through the datapath,
but produce no output and adapt nothing, since the DC and gain they see are
those of the burst before.

=========================  ============================  =================================
Block                      Adapts the wander loop        Adapts the taps
=========================  ============================  =================================
pass 1                     no                            no
passes 2 to N              if CONTROL.WANDER_EN          if CONTROL.NLMS_EN
payload                    if CONTROL.WANDER_EN          if CONTROL.NLMS_EN and the burst's
                                                         PAYLOAD_ADAPT
=========================  ============================  =================================

Look-ahead and boundary values
------------------------------

The pre-cursor of lane 23 needs lane 0 of the next block. To keep the
wander loop at 7 cycles, that sample is read one block early and carried
through the gain and wander stages as the 25th lane. Block ``n`` waits in the
look-ahead register (LA) until block ``n + 1`` of the same sequence has been
read.

A block with no successor due, that is the last block of a pass, or the
block that carried ``burst_end``, does not wait. For such a block the FFE
input of the look-ahead lane is 0 (``v(24) = 0``). At the first block of a
sequence the previous-block lanes are 0 (``v(-1) = v(-2) = 0``). A pass
therefore never takes values from another pass, and the payload never takes
values from the preamble.

Pipeline
--------

Let ``r`` be the cycle in which a read is issued to the ring. The block's
*issue cycle* ``t``, in which it enters the gain stage, is ``r(n+1) + 2`` if
it waits for a successor and ``r(n) + 3`` if it has none. Every later stage
then follows at a fixed offset:

=========  ===========  ==================================================
Stage      Cycle        Work
=========  ===========  ==================================================
RD         r, r+1       ring read and bank select
RR         r+2          read register
LA         r+3, ...     look-ahead register, waits for the successor's RR
G1         t            DC subtract; estimator input
G2, G3     t+1, t+2     gain multiply, round and saturate
W0         t+3          wander subtract
F1         t+4          FFE products
F2         t+5          FFE sum, round and saturate
SL         t+6          decision, residual and soft value; wander shift from ``S``
R1, N1     t+7          residual sum per third; NLMS products and squares
R2, N2     t+8          integrator update; NLMS sums over the four lanes
BC, N3     t+9          wander broadcast register; tap accumulators and ``W``
TB         t+10         tap broadcast register
OUT        t+7          output register, soft values at the ports in t+8
=========  ===========  ==================================================

The values that a block uses are fixed by those cycles:

- ``dc`` is the value held in cycle ``t``, ``g`` the value held in ``t+1``.
- The block at W0 in cycle ``w`` uses ``b`` from ``I`` after every update of
  cycles up to ``w - 2``. A block's own residual therefore reaches W0 seven
  cycles after it left W0, which is the wander loop's latency.
- The block at F1 in cycle ``f`` uses ``c(k)`` from ``A(k)`` after every
  update of cycles up to ``f - 2``, again seven cycles.
- The wander update of the block at R2 in cycle ``t+8`` takes ``S`` from the
  taps that F1 uses in cycle ``t+6``, that is from ``A(k)`` after every update
  of cycles up to ``t+4``.
- A block's NLMS update in cycle ``t+9`` uses ``p`` from ``W`` after the
  updates of cycles up to ``t+8``, so before its own.

Loop latencies count clock cycles, empty ones included. The loops'
registers are clocked until they have drained, and an accumulator changes
only for a valid block that adapts it. The model follows the same issue
schedule, so an empty input cycle has the same effect in both.

Burst buffer and scheduling
---------------------------

Ring
~~~~

The ring has 256 slots of one block. Six 128x64 1R1W SRAMs form it, two
deep by three wide: column ``j`` holds lanes ``8j`` to ``8j+7`` and bank 0
holds slots 0 to 127. A block at the ports in cycle ``a`` is in the input
register in ``a+1`` and is written in ``a+2`` (its *write cycle* ``w``). It can
be read from ``w+1``. No slot is read in the cycle in which it is written.

Only blocks of an open burst are written, at consecutive slots. A block with
``adc_valid`` outside a burst is ignored.

Burst queue
~~~~~~~~~~~

Each burst gets a descriptor when its ``burst_start`` block is taken: its
first slot, ``P``, and ``N`` and PAYLOAD_ADAPT from the CONTROL register as
they stand in that cycle. The end slot is added when ``burst_end`` arrives.
The queue holds 16 descriptors, and a burst keeps its entry until its last
payload read. Only the oldest burst, the *head*, is read.

Read rules
~~~~~~~~~~

Burst control issues at most one read a cycle:

1. The head's pass 1 starts when the head became the head in an earlier
   cycle, that is after every earlier burst's last payload read. Pass 1
   reads preamble block ``i`` in cycle ``max(r(i-1) + 1, w(i) + 1)``.
2. The first read of pass ``m + 1`` is issued exactly ``D = 16`` cycles after
   the last read of pass ``m``. A later pass reads one block a cycle.
3. The first payload read is issued at ``max(r + D, w + 1)``, where ``r`` is
   the last read of pass N. Each later payload block is read at
   ``max(r(i-1) + 1, w(i) + 1)``, up to the block that carried
   ``burst_end``.
4. After the last payload read the head leaves the queue, and the next
   burst's pass 1 can start in the following cycle.

``D`` covers the estimator (the last pass-1 block is at G1 in ``r + 3``, and
the results are ready in ``r + 15``) and the last NLMS update of a burst
before the next one loads its state (cycle ``t + 9`` of its last block,
``r + 12``). Pass 1 never changes the state that an earlier burst's payload
uses, so a burst's pass 1 may follow the previous payload at once.

Ring occupancy and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is *needed* from its write through the cycle of its last read: the
preamble slots until pass N reads them, and the payload slots until they
are read. The occupancy is the span of slots from the head's oldest needed
slot up to the write pointer, including the slot read in the current
cycle. When a block is to be written with an occupancy of 256, the burst it
belongs to overflows:

- That block and the rest of its burst are not written. The write pointer
  is not moved back, so the burst's written slots stay counted until the
  head's oldest needed slot passes them.
- The burst delivers no soft value. Only the youngest burst can overflow,
  and it has not started its payload, because a burst delivering its
  payload frees a slot every cycle in which it writes one.
- OVERFLOWS counts the burst once, and its descriptor is removed.
- If it is the head, it issues no read from the write cycle of the refused
  block on. A block issued in that cycle still goes ahead, and the blocks in
  RD, RR and LA are dropped at its end. The next burst can be
  read from the following cycle. Its blocks past LA finish their way through
  the datapath and may update the loops, which the next burst's load cycle
  overwrites.

A ``burst_start`` that finds 16 descriptors queued is refused the same way,
and counted as an overflow.

Spacing rule
~~~~~~~~~~~~

Let ``L`` be the number of read cycles that earlier bursts still owe when a
burst's ``burst_start`` block arrives: their unread payload blocks, and for a
burst that has not reached its payload also its remaining pass reads and
``D`` waits. The ring then peaks when the new burst's payload starts, at
about::

    L + (N - 1) * P + N * D + 3

slots. Exactly, the peak is ``B + (N - 1) * (P + D - 1) + D``, where ``B``
is the number of the burst's blocks written before its pass 1 begins. The
upstream scheduler must keep that peak within 256 slots and must have at
most 16 bursts started and not yet delivered. The model computes
the exact peak of any traffic, and the testbench runs a burst whose peak is
exactly 256 slots and one whose peak would be 257, which must overflow.

At N = 3, P = 64 and D = 16 the lag at payload start is 176 blocks plus the
pipeline. The lag drains only in empty input cycles (2.4% of cycles), so it
takes about 7,300 cycles to drain.

Protocol errors
~~~~~~~~~~~~~~~

ERRORS counts each of these, and the block is otherwise taken as stated:

==============================================  =================================================
Event                                           Outcome
==============================================  =================================================
``burst_start`` while a burst is open           ignored; the block belongs to the open burst
``burst_end`` in the preamble                   ignored
``burst_end`` outside a burst                   ignored
``burst_preamble`` of 0                         taken as 1
``burst_preamble`` over 64                      taken as 64
==============================================  =================================================

``burst_start``, ``burst_end`` and ``burst_preamble`` count only with
``adc_valid``.

NLMS step range
---------------

At the target amplitude ``T = 16`` the FFE inputs are near 16, so ``W`` is
near 256 and ``p`` is 8. On a channel with a 25% post-cursor the residual is
near 4 before training, so ``S(1)`` is near 4 x 4 x 16 = 256 and one block
moves ``A(1)`` by ``2**ms``. One coefficient step is 256 accumulator units.
The untrained post-cursor tap must move by about four steps (``c(1)`` near
-4), and passes 2 and 3 of a 64-block preamble give 128 adapting blocks, so
``ms`` of 4 or more moves it within the preamble. The error shrinks as the
tap converges, so the default is ``ms = 5``. A step of 7 is the largest
that stays stable with the 7-cycle update delay.

The reference model was run on one burst at each step from 3 to 7 to check
the choice (``model/nlms_steps.py``). The burst has a 64-block preamble and a 60-block payload, and is
trained in three passes with payload adaptation off. Its samples are NRZ
levels of amplitude 44 with a 25% post-cursor, a DC offset of 4, a slow
baseline wander of 2 and noise with a standard deviation of 0.8, clipped to
8 bits. About 2.4% of the input cycles are empty. The registers are at their
reset values apart from STEP, so the taps start at ``c(-1) = 0``,
``c(0) = 16`` and ``c(1) = 0``. The estimator sets ``dc = 5`` and
``g = 36``. Pass 1 only measures, so the taps leave their initial values in
pass 2. The table gives ``c(-1)``, ``c(0)`` and ``c(1)`` after the update of
the block halfway through a pass and of its last block, and ``A(1)`` and
``p`` after the last preamble block.

====  =============  =============  =============  =============  =======  ===  ===========
ms    Pass 2 half    Pass 2 end     Pass 3 half    Pass 3 end     A(1)     p    c(1) moved
====  =============  =============  =============  =============  =======  ===  ===========
3     1 17 -1        1 18 -2        1 18 -2        1 19 -3        -735     7    3
4     1 18 -2        1 19 -3        0 19 -4        1 20 -4        -1082    7    4
5     1 19 -3        0 20 -4        0 20 -4        0 20 -5        -1262    7    5
6     0 20 -5        0 20 -5        0 21 -5        0 20 -5        -1383    7    5
7     0 21 -5        1 22 -4        -1 21 -5       -1 19 -6       -1608    7    6
====  =============  =============  =============  =============  =======  ===  ===========

At the default step the post-cursor tap reaches -4 by the end of pass 2 and
-5 by the end of pass 3, five coefficient steps within the preamble. The
main tap rises from 16 to 20, which lifts the decision level of the trained
burst to the slicer level. A step of 3 has not settled after three passes.
Steps of 6 and 7 reach -5 within pass 2, and step 7 ends at -6, where the
residual noise of the larger step shows.

The power shift is 7, not the 8 estimated above. The estimator sets the
gain from the peak of the signal, which includes the post-cursor, so the
main cursor is near 12.4 after the gain stage and ``W`` settles near 165.
Each update is therefore about twice the estimate, which the loop tolerates
at every step in the table.

Bench run nlms checks the default step on this burst. It writes the reset
values of CONTROL, STEP, LEVEL and TAP_INIT, compares TAPS with the model in
every cycle of two 128-cycle windows that cover passes 2 and 3, and reads
TAPS after the burst, which must equal the model's value. It fails unless
``c(1)`` has moved from 0 by at least as many steps as in the model, which
is five at ``ms = 5``.

Register port and resets
------------------------

The register file is in the ``clk`` domain. The front end on ``reg_clk``
passes each access across with a four-phase level handshake: a request
level with the address and data held, and an acknowledge level with the
read data held. The held address, data and read data are loaded only when
the request level rises, and are never cleared by either reset, so a reset
of one side cannot change what the other side takes.

The ``clk`` side drives a *ready* level, which is low in reset and rises 16
``clk`` cycles after reset ends. The front end gives no ``reg_ack`` while the
synchronized ready level is low. If ready falls while an access is waiting
for its acknowledge, the front end lowers its request, waits for the
acknowledge level to fall and for ready to return, and issues the same
access again. The front end raises ``reg_ack`` only after ready has stayed
high for two ``reg_clk`` cycles past the synchronized acknowledge. An
acknowledge therefore means that the access took effect after the last
``clk`` reset, except for an access whose acknowledge was already crossing
when ``rst_n`` fell, within the window that the interface document gives. Writes and reads are idempotent, so a
repeated access is harmless.

A ``reg_req`` level starts one access, except one raised in the two
``reg_clk`` edges before a register-port reset acts, which the front end
may take both before and after the reset. The level is spent once its access is
acknowledged, or when it has stayed high from the fall of ``reg_rst_n`` to
the first ``reg_clk`` edge that the reset acts on, the third after the fall.
A spent level starts no access until ``reg_req`` has been low. If ready
falls after ``reg_ack`` rose, the front end lowers
``reg_ack`` and its request together, so the ``clk`` side does not carry the
acknowledged access out again once it is ready.

The crossing relies on two timing facts of the two clocks, which hold at
1.0625 GHz and 250 MHz with the four-cycle minimum reset. Ready stays low
for at least 20 ``clk`` cycles (18.8 ns), so ``reg_clk`` samples it low at
least twice, and a request level that the front end lowers once it has
seen ready low is low in ``clk`` within about 14 ns of the fall of ready
(three ``reg_clk`` and two ``clk`` edges), before ready rises again. ``reg_rst_n`` stays low for at least four ``reg_clk`` cycles
(16 ns), so ``clk`` samples the request level low at least twice before the
front end can raise it again.

Each reset input passes a two-flop reset synchronizer in its own domain,
and every control flop takes a synchronous reset from it. The held address,
data and read data have no reset, as stated above. Nor have the spent mark
and the two samples of ``reg_req`` that it keeps, since they must outlast a
register-port reset. A reset must be held low for at least four cycles of
its clock and, once released, stay high for at least two, and both clocks
run during reset.

Clock gating
------------

Five clock gates serve three groups of flops, each with a registered
enable that is ORed with the domain's synchronized reset, so that every
gated flop sees clock edges throughout reset:

- the lane datapath, open while a block is in flight from RR to OUT, with
  two gates of their own for the burst buffer's read register, open when a
  read word arrives, and for its look-ahead register, open when the read
  register holds a word;
- the training logic (estimator, wander integrator and broadcast, NLMS
  engine), open while a block is in flight in those stages, from the last
  block of a measure window until the load, and in the load cycle and the
  cycle after it, when the broadcast registers take the loaded values;
- the settings registers CONTROL to TAP_INIT, open during reset and in the
  cycle after a write to one of them, since the write is first registered
  so that the gate's enable comes from a flop.

The gate's test enable is ``scan_en``.

Test
----

The design has full scan. Flops are mapped to DFFHQN and swapped to SDFH
after the floorplan. Eight chains run on ``clk`` and one on ``reg_clk``. No
chain mixes clocks and none ends on a synchronizer's first stage. In shift
mode both clocks run at 100 MHz. The SRAMs are not scanned.

Requests held across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bench run reset_reg_held checks ``reg_rst_n`` against a request that stays
high. The master keeps ``reg_req`` of a LEVEL write high after its
acknowledge, ``reg_rst_n`` falls 1 ns after the ``reg_clk`` edge that follows
the rise of ``reg_ack``, and the master lowers ``reg_req`` 0 to 16 cycles
later. It then makes the next access, a TAP_INIT write, a read of ID, or a
read of ERRORS while every ``clk`` cycle carries a protocol error. The run
fails if ``reg_ack`` rises again for the held write, if the next access gives
other data than the model or a count from outside its own cycles, or if it
is acknowledged more than one cycle sooner than on the idle port. A few
points, some with ``reg_rst_n`` 4 ns later, raise the next request before the
third edge after the fall. That is outside the interface's advice, and such
a request is checked only for being carried out and acknowledged after the
reset. The run then raises a request 1, 5 or 9 ns before ``reg_rst_n`` falls
and keeps it high for 40 cycles after the reset, or lowers it for one cycle
during the reset. It fails if ``reg_ack`` rises for that request before it
has been low, or if the access raised again does not give its own value or
count. A point whose next request rises before ``reg_rst_n`` falls, or whose
cut request is acknowledged before the reset acts, fails as a bad sequence.

Bench run reset_clk_held checks ``rst_n`` after an acknowledged write whose
request is still high. It writes CONTROL, STEP, LEVEL and TAP_INIT in turn,
``rst_n`` falls 0.5, 2 or 3.5 ns after ``reg_ack`` rose and stays low for 4, 6
or 8 ``clk`` cycles, and the master lowers ``reg_req`` 4 to 12 cycles later.
The register must then read its reset value, because the write took effect
before the reset and must not be carried out again once the ``clk`` domain
is ready. A point in which ``reg_req`` fell before ``rst_n`` fails as a bad
sequence.

Wander loop gain
~~~~~~~~~~~~~~~~

Bench run wander_gain (in the run of wander) checks that the wander loop
settles at the default step when the taps sum to more than 16. It sends
five bursts, each twice with the same samples, first with WANDER_EN at 1
and then at 0. Each has a 64-block preamble, 300 payload blocks, no empty
cycles and STEP at its reset value. Three carry NRZ levels of amplitude 44
with a DC offset of 4 and noise of 0.8, with NLMS_EN at 0, ``c(0)`` held at
24 and LEVEL 0x0B10. Two add a 25% post-cursor and a wander of 2 with a
period of 3,000 samples, with LEVEL 0x0C10 and the other registers at reset,
so that training ends with taps summing to about 22. Besides the model's
soft values, the bench itself keeps the sign of each soft value of the
first payload and fails if any differs in the second. It also reads WANDER
back to back through the first payload, at least three times, and fails if
a read lies beyond 4,096 either way, a wander value of 4 against the offset
of about 1 that the loop cancels. A loop that oscillates swings WANDER to
about 12,000 either way.

Mutants that no testbench can kill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws its mutants from the text of each expression, so every run of
the default draw meets the same ones. Five of them survive the testbench:
mutants 6, 12, 16 and 22 of the draw over all modules, and mutant 96 of the
draw in control logic. None of them changes any output, in any cycle after
the first reset, for any input that the interface allows, so no test can
kill them and none was added. Sign-off counts them as survivors because its
equivalence proof does not finish within its time limit, not because a
test is missing.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no output shows it
   * - 6
     - The lower bound of the settings decode drops from CONTROL (0x0001)
       to 0x0000, so a write to ID also opens the settings clock gate.
     - The gate passes the edge at the end of the cycle after the
       access. The access address does not change until the next access
       starts, and none can start before the acknowledge level has fallen
       again. No field of CONTROL, STEP, LEVEL or TAP_INIT is written at
       address 0x0000, so every settings register keeps its value at that
       edge.
   * - 12
     - The step register of the gain divider loses its synchronous reset.
     - During a ``clk`` reset the one-hot step shifts out instead of
       clearing. A reset of the minimum four cycles can leave the last
       step set in the first cycle after reset, when a divide starts at
       the first edge of the reset. The training gate is closed in that
       cycle, because its registered enable was cleared by the reset, so
       the gain estimate keeps its reset value, and the step then clears. An
       estimate also reaches the datapath only in a load cycle, and every
       load cycle follows the pass-1 estimate of its own burst, which
       writes both ``dc`` and ``g`` again.
   * - 16
     - The gain copy of the east third (lanes 16 to 23 and the look-ahead
       lane) follows the estimator at every training clock edge instead
       of only in the load cycle.
     - The copy differs from the design's only while a new estimate waits
       for its load. After the last pass-1 read in cycle ``r`` the
       estimate changes in ``r + 15`` and is loaded at the end of
       ``r + 16``. The last pass-1 block leaves G2 in ``r + 4``, and the
       next block reaches G2 after the load, so no block sees the
       difference. When an overflow cuts the head between its estimate and
       its load, the blocks that see the early copy until the next burst's
       load are pass-1 blocks, which deliver no soft value and adapt
       nothing. The payload of an earlier burst has always left the gain
       stage by then, since only the head is read. ESTIMATE reads the
       middle third's copy.
   * - 22
     - ``view_end``, the end slot of the head's descriptor, resets to
       slot 1 instead of slot 0.
     - ``view_end`` is read only for a head that is closed and in its
       payload, to find the last payload read. After reset the queue is
       empty, so the first burst taken is the head, and it stays the
       youngest burst while it is open, because a ``burst_start`` in an
       open burst is ignored. Its ``burst_end`` block loads ``view_end``
       with the write pointer in the cycle in which it closes. An overflow
       cut instead removes it from the queue, which is then empty again.
       Every later head gets ``view_end`` from the descriptor queue when
       the head moves on. The reset value is therefore always overwritten
       before it is read.
   * - 96
     - The training gate's registered enable is stuck at 1, so the
       estimator, the wander integrator and the NLMS engine are clocked in
       every cycle.
     - The gate only saves power. Every training register either has its
       own enable (a valid block, an update, a load or a reset) or is a
       pipeline stage whose value the next stage takes at the following
       edge. For every block in flight the
       gate opens one cycle ahead of each of these edges, and for the load
       cycle and the cycle after it, so the design sees every edge that
       matters. The broadcast registers of the wander value and the taps
       take the new value one edge after every change in both designs.

Sign-off decides mutant 22 in some runs and not in others, so do not read
its verdict as a proof. Its model checks run under a CPU-time limit of
17 seconds each and need 12 to 17 seconds when they finish. In route run 5
the closed database's sign-off proved it equivalent and the recovered
database's sign-off ran out of time and counted it as a survivor. In the
release runs of release 1.0 the recovered database's sign-off set it aside
under its rule for RAM pins. The proof is counted here as undecided, and
the reason in the table is what shows that no test can kill the mutant.
The proofs of the other four did not finish in any of these runs.

Each of the five was also simulated beside the unchanged design, on the
same random traffic with overflows, protocol errors, register accesses and
resets of both domains, for 4.5 to 6 million cycles over three or four
seeds. No output differed. A mutant that holds the divider's reset active
was caught by the same comparison at cycle 159. That comparison was a
one-off run and is not kept as a test.


Threshold voltage mix
---------------------

Timing is closed with LVT cells, and SLVT only where repair needs it. The
leakage recovery then moves cells to RVT on the closed database, and the
recovered database must hold at least 30% of its cells in RVT and at most
25% in SLVT, with no new timing or electrical violation.

The mix counts standard cells that carry logic: gates, buffers, inverters,
flops, clock gates, clock-tree cells and hold buffers. Tap, fill and decap
cells are left out, and so are the SRAMs. Tie cells are counted apart. A
cell's Vt is the suffix of its master (``_L``, ``_R`` or ``_SL``). Leakage
is reported at TT, 25 C, from the kit's TT Liberty.
