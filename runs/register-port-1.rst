Register port run 1
===================

Two faults of the register port's front end showed with the master still
holding ``reg_req`` after ``reg_ack`` (step 3 of the handshake not yet
done) when a reset came, and the shift-mode constraints left the flops
behind the clock gates unclocked. This record gives the runs that decided
the mend of each.

Faults and mends
----------------

After ``reg_rst_n`` the front end was idle with no record that its access
had been acknowledged. ``take = reg_req & ready_seen & ~acknowledge_seen``
took the level that was still high as a new request, so the ``clk`` side
carried the held access out again, and once the master lowered ``reg_req``
and raised its next access, CONFIRM_SECOND acknowledged the repeat with its
read data. The next access was never passed across.

After ``rst_n``, ACKNOWLEDGE dropped ``reg_ack`` when ready fell but kept
the request level high. The reset cleared the ``clk`` side's acknowledge
level, so once ready returned, ``start`` carried the acknowledged write out
again after the reset.

The mend (commits 1257502 and 22ca3a5) marks a ``reg_req`` level as spent
when its access is acknowledged, or when it has stayed high from the fall of
``reg_rst_n`` to the first edge that the reset acts on, and a spent level
starts no access until ``reg_req`` is seen low. ACKNOWLEDGE lowers
``reg_ack`` and the request level together when ready falls.

The first form of the mend (1257502) marked any level high at the first
reset edge. The held-request bench found that it hung a master that
finished its handshake and raised its next request in the two cycles
between the fall and the reset's first edge: that request had been low
since the fall and was never taken. 22ca3a5 keeps the last two samples of
``reg_req`` and marks a level only if both were high.

Bench runs
----------

``signoff run signoff/upolu_brx.toml --only lock,design,bench``, each in a
folder of its own, with the held-request bench of commit 3bd344e:

=======================  ==================  ==================  ==================
Run                      Before the mend     First form          Mend (22ca3a5)
=======================  ==================  ==================  ==================
reset_reg_held           FAIL                FAIL                PASS
reset_clk_held           FAIL                PASS                PASS
other 14 runs            PASS                PASS                PASS
=======================  ==================  ==================  ==================

Before the mend (front end of eee1d5a) the first failing lines were::

    mismatch: write of 0004 after reg_rst_n acknowledged 14.000 ns after its
    request, 22.000 ns on an idle port
    mismatch: write of 00000006 to 0001, rst_n 500 ps after reg_ack for 4
    cycles, then 0001 reads 00000006, expected 0000001b

Run point by point on that front end, step-3 delays of 8 to 18 cycles read
ID as 00000000 or kept TAP_INIT's old value, or raised ``reg_ack`` a second
time for the held write, and ERRORS read 41 where at least 72 errors came
after the clear. 104 of reset_clk_held's 144 points failed; the others
lowered ``reg_req`` before the ``clk`` side was ready again. The first form
failed reset_reg_held with ``no reg_ack for write of 0004`` at its points
that raise the next request before the third edge after the fall.

With the mend, both runs pass under Verilator (seeds 1, 2, 3 and 7) and
Icarus. The held-request runs drive the port from a master that samples
``reg_ack`` at the falling edge of ``reg_clk``. The bench's older access
task changes ``reg_req`` at the rising edge, which the two simulators show
to the block one edge apart. That was seen in the first draft of
reset_reg_held, which passed under Icarus and failed under Verilator. The
other runs still use that task, so their register cycles can differ by one
between the simulators.

Sign-off's mutants at commit 3bd344e (``--only
lock,design,bench,coverage,mutants``): 26 of 30 caught over all modules and
19 of 20 in control, survivors 6, 12, 16, 22 and 96. At 07cafb3, with the
first form of the mend and without the two runs, the draw over all modules
caught 25 of 30 and failed: its mutant 12 (``reg_req`` stuck at 0 where it
clears the spent mark) survived.

Shift-mode constraints
----------------------

``flow/checks.tcl`` in shift mode on route run 10's stitched placement
(``3_2_scan.odb``), with the full unconstrained-endpoint check and no change
to the file read:

==================================  ==================================================
Constraints                         Result
==================================  ==================================================
shift file of fc1deb4               FAIL, "There are 7931 unconstrained endpoints."
shift file of 07cafb3               pass, check_setup clean
==================================  ==================================================

The old file held ``scan_en`` at 1, which also held the five clock gates'
SE pins at 1, where OpenSTA passes no clock. The new file holds the scan
flops' SE pins at 1 and the gates' at 0, and gives ``scan_en`` the scan
inputs' budget.

Not run
-------

The bench's register cycles were not compared between the simulators for
the older runs. A ``reg_req`` that is high from power-up, before any fall
of ``reg_rst_n``, leaves the spent mark at its power-up value, so the
interface asks for ``reg_req`` low at power-up; no test drives that.
