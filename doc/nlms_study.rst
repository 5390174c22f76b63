NLMS step study
===============

The NLMS step ``ms`` must move the post-cursor tap by several coefficient
steps within the preamble of a burst, so that the payload starts with a
trained equalizer. This study runs the reference model on one burst and
records the taps at each pass for every step from 3 to 7. The testbench
checks the same burst at the default step in its ``nlms`` run.

Burst
-----

The burst has a 64-block preamble and a 60-block payload, and is trained in
three passes (N = 3) with payload adaptation off. Its samples are NRZ levels
of amplitude 44 with a 25% post-cursor, a DC offset of 4, a slow baseline
wander of 2 and noise with a standard deviation of 0.8, clipped to 8 bits.
About 2.4% of the input cycles are empty. The registers are at their reset
values apart from STEP, so TAP_INIT starts the taps at ``c(-1) = 0``,
``c(0) = 16`` and ``c(1) = 0``, and the slicer level and gain target are 16.

You can repeat the study with this command from the repository root:

.. code-block:: console

   $ python3 model/study_nlms.py
   study_nlms: post-cursor 0.25, P = 64, N = 3, TAP_INIT c = (0, 16, 0), seed 5050
   study_nlms: estimator dc = 5, g = 36
   study_nlms: taps c(-1) c(0) c(1) halfway through and at the end of each pass

Results
-------

The design has four taps (TAPS = 4). Each tap column gives ``c(-1)``,
``c(0)`` and ``c(1)``, the taps that the channel moves, after the NLMS update
of the block halfway through a pass and of its last block. Pass 1 only
measures, so the taps stay at TAP_INIT until pass 2. ``A(1)`` is the
post-cursor accumulator and ``p`` the power shift after the last preamble
block.

====  =============  =============  =============  =============  =======  ====  ===========
ms    pass 2 half    pass 2 end     pass 3 half    pass 3 end     A(1)     p     c(1) moved
====  =============  =============  =============  =============  =======  ====  ===========
3     1 17 -1        1 18 -2        1 18 -2        1 19 -3        -730     7     3
4     1 18 -2        1 19 -3        0 19 -4        0 20 -4        -1039    7     4
5     1 19 -3        0 20 -4        0 20 -5        0 21 -5        -1236    7     5
6     0 20 -5        0 20 -5        0 21 -5        0 20 -6        -1414    7     6
7     0 21 -5        1 21 -5        -1 21 -5       -1 20 -6       -1448    7     6
====  =============  =============  =============  =============  =======  ====  ===========

At the default step of 5 the post-cursor tap reaches -4 by the end of
pass 2 and -5 by the end of pass 3, so it moves by five coefficient steps
within the preamble. The main tap rises from 16 to 21,
which lifts the decision level of the trained burst to the slicer level.
A step of 3 has not settled after three passes. Steps of 6 and 7 reach -5
within pass 2 and end at -6, where the residual noise of the larger step
shows.

The power shift is 7, not the 8 of the estimate in the specification
(section NLMS step range). The estimator sets the gain from the peak of the
signal, which includes the post-cursor, so the main cursor is near 12.4
after the gain stage and ``W`` settles near 165. The update is therefore
about twice the estimate, which the loop tolerates at every step studied.

The testbench checks in its ``nlms`` run that TAPS after the burst equals
the model's value and that ``c(1)`` has moved by at least the four steps
shown here.
