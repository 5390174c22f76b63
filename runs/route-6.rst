Route run 6
===========

Route run 6 is the clean run of release 1.1: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with ``build/`` linked to an empty
folder, at eight threads. It rebuilt release 1.0's closed and recovered
databases from commit cf2ff3f, whose flow files are those of release 1.0,
and then built and signed off the release 1.1 counter ECO from later
commits of the same clone.

What ran
--------

1. ``make build/upolu_brx/6_final.gds eco`` at cf2ff3f. The first detailed
   route was killed by the kernel for memory at 23 minutes, beside two
   partial-route trials of 17 GB each (partial-route trials record).
   ``make`` started again from the detailed route, reusing the global
   route, and went on to the leakage recovery.
2. The clone was brought to commit 12f0989 and ``make signoff
   SIGNOFF_ARGS=--record`` ran. It reused both databases, since none of
   their inputs had changed, signed them off, and built the counter ECO.
3. The ECO's first database (five held nets released) was signed off
   twice. The first run failed ``frozen`` on two ``except`` names that
   matched no change, and was stopped. With those two names dropped
   (commit e33ddd4), the second failed ``routing`` and ``drc``::

       fail rules/Corner_Spacing/M2: 9 ... _02363_ and _36507_ at 73.865 39.483 um ...
       fail rules/Corner_Spacing/M3: 10 ... _02534_ and _36526_ at 73.791 35.130 um ...
       fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'

   The router keeps the LEF's spacing to special wires but not its corner
   spacing or end-of-line rules, so the ECO's scratch route, which holds
   every other net as special wires, left them. ``drt::check_drc`` on the
   spliced database, with every net regular, found the same 20 corner
   spacings and five end-of-line and spacing markers on ``_03712_``, none
   of them in the start database in that box. The ECO stage now checks the
   copied wires that way and releases the held nets that a new marker
   names, then routes again (commits 88232d6 and 1d39c0e).
4. ``make eco-1-1`` ran again with the check. Each round routed all the
   changed nets again, and each check released 20 to 26 more held nets
   with new corner spacings. The third round's check spanned the released
   long nets, took 25 GB and was killed by the kernel. The check's box was
   limited to the change's own nets, and the rounds were changed to hold
   the routed nets that the check found clean on their wires (commits
   24cf696 to ffdfc39). ``counters_route.py check`` and ``resume`` then
   ran by hand on that stage's folder: four more rounds of 40, 2, 8 and 4
   nets left no marker but four end-of-line markers on one routed net
   (``_38254_``). Compare, extraction and timing followed by hand with the
   stage's commands. Timing then missed 10 ps at SS (8.5 ps on an FFE
   product path whose capture clock had moved with a released clock leaf
   net), and the Vt step was widened to every setup path under its target
   (commit d42d6c4): nine swaps gave 10.8 ps. The GDS was streamed by
   hand with the stage's commands. Since the stage's scripts changed
   during the run, a fresh ``make eco-1-1`` reruns it from the start and
   may release other nets.
5. That database was signed off with ``--record`` (commit 204e429). It
   passed 27 checks and failed ``routing`` on 11 corner spacings and the
   DRC deck on three M3.S.6 markers, on released long nets outside the
   check's box.
6. The nets of those 11 markers were fed to the stage by hand (held ones
   released, routed ones routed again), and ``resume`` ran three more
   rounds (19, 4 and 3 nets) that left no marker in the box. Compare,
   extraction, timing (eight Vt swaps, setup 4.6 to 10.6 ps) and the GDS
   followed by hand. The configuration was brought to the 83 released
   nets whose wires changed (commit d14db13), and the last sign-off with
   ``--record`` passed 28 checks and failed ``routing`` alone, on five
   corner spacings, again on released long nets away from the change::

       fail rules/Corner_Spacing/M2: 2 ... _03382_ and net8567 at 114.000 41.139 um,
           _39218_ and _39239_ at 128.005 43.605 um
       fail rules/Corner_Spacing/M3: 3 ... _02720_ and _44511_ at 90.675 39.005 um, ...

   No release run was made for release 1.1, since it is not signed off.

Figures
-------

=============================  ==============  ==============  ================
Figure                         Closed          Recovered       Release 1.1
=============================  ==============  ==============  ================
Verdict                        PASS, 28        PASS, 29        FAIL, 28 passed
Release run                    PASS, 29        PASS, 30        not run
Setup at SS                    +25.2 ps        +10.0 ps        +10.6 ps
Hold at FF                     +2.3 ps         +4.4 ps         +4.6 ps
Shift setup at SS              +740 ps         +677 ps         +677 ps
IR drop (VDD)                  1.72%           1.71%           1.71%
Workload power                 79.45 mW        78.45 mW        78.45 mW
Leakage on the workload        0.84 mW         0.80 mW         0.80 mW
RVT, SLVT                      6.7%, 0.25%     81.33%, 0.25%   81.33%, 0.26%
Wire length                    279,980 um      279,980 um      280,456 um
Routing markers                0               0               5
Mutants, all and control       90%, 95%        90%, 95%        90%, 95%
Cells added, moved, resized    ..              0, 0, 44,730    50, 0, 8
Nets rerouted                  ..              0               200
=============================  ==============  ==============  ================

The release 1.1 figures are those of the last sign-off (step 6). Its
database routed 207 nets: the 117 of the logic and 90 released, of which
seven came back on their own wires. The first database's sign-off
(step 5) gave setup +10.8 ps and hold +4.3 ps with 193 rerouted nets.

Release 1.0 rebuilt
-------------------

Both of release 1.0's configurations gave SIGNOFF PASS again, with the
same checks as in route run 5 (closed 28 passed, recovered 29). Their
figures differ from route run 5's after the clock tree stage, and equal
those of an earlier clean run of cf2ff3f (``repeat-1.rst``). The closing
ECO found a hold miss of -0.9 ps at FF and mended it with one Vt swap
(``input6732`` to RVT), which left +2.1 ps in the stage and +2.3 ps at
sign-off.

The own checks all passed: the scan flush of the three databases (nine
chains, 6,243 flops each), the four-state reset check, the three target
reports and the Vt report. The views were written from the recovered
database and read back.

Stage times
-----------

==========================  ========  ==================================
Stage                       Time      Beside it
==========================  ========  ==================================
Synthesis to placement      21 min
Clock tree                  4 min
Global route                24 min    trials
Detailed route              57 min    trials (after the first attempt)
Closing ECO, final, GDS     11 min
Leakage recovery, GDS       24 min
Counter ECO, first          32 min    two sign-off runs
Counter ECO, rounds 1 to 3  50 min    sign-off runs of release 1.0
Counter ECO, rounds 4 to 7  23 min
Mending, extraction, GDS    6 min
Rounds from the sign-off    15 min
Mending, extraction, GDS    7 min
==========================  ========  ==================================
