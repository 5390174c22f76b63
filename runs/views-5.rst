Views run 5: route run 11's models against the block
====================================================

``make views-compare`` on the views that ``make signoff`` wrote from the
recovered database of route run 11 (leakage ECO 8) at commit c2289aa, run
at the same commit on eight threads. The views' source stamp holds the
SHA-256 of that database (``d2dfdbd9...``) and of its SPEF
(``5af8c6c3...``). Excerpt of the log::

    Compare: comparing 394 ports in functional mode and 18 in shift mode
    Compare: block in func mode at SS took 33 s
    Compare: block in shift mode at FF took 24 s
    ======================  ================  ================
    Check                   SS                FF
    ======================  ================  ================
    setup                   -1.650 to +0.001  -0.297 to +0.002
    hold                    -0.000 to +0.000  -0.000 to +0.000
    clock to output, late   -0.000 to +0.000  -0.000 to +0.000
    clock to output, early  +0.000 to +0.000  -0.000 to +0.000
    ======================  ================  ================
    Compare: optimistic: setup at scan_in[2] in shift mode at FF, +0.001 ps
    Compare: optimistic: setup at scan_in[4] in shift mode at FF, +0.002 ps
    Compare: FAIL the models are optimistic in 2 of 1648 checks

The step failed, on ``scan_in[4]``. Both checks are the setup of a scan
input in shift mode at FF, where the block has 5,869 ps of slack. The
models' checks were measured with the functional constraints only, and the
scan flops' setup at SI differs by about 0.0001 ps with SE held at 1.

Second run, with shift-mode checks
----------------------------------

``flow/views_model.tcl`` now runs a second session for each corner in
shift mode, which times the checks again, and ``flow/views_liberty.py``
keeps the worse of each pair. That session found 10 checks worse at SS
and 13 at FF, and no port that only shift mode times. Fed a file with a
clock-to-output line in place of a check, the merge stops with "Views:
FAIL ... line 1 is not a check". The views were written again from the
same database by ``make views-compare`` at the commit after 7975c28, read
back and compared::

    ======================  ================  ================
    Check                   SS                FF
    ======================  ================  ================
    setup                   -1.650 to +0.001  -0.297 to +0.002
    hold                    -0.000 to +0.000  -0.000 to +0.000
    clock to output, late   -0.000 to +0.000  -0.000 to +0.000
    clock to output, early  +0.000 to +0.000  -0.000 to +0.000
    ======================  ================  ================
    Compare: optimistic: setup at scan_in[4] in shift mode at FF, +0.002 ps
    Compare: FAIL the models are optimistic in 1 of 1648 checks

``scan_in[2]`` is no longer optimistic, and ``scan_in[4]`` still is, by
0.002 ps. Its measured setup check is the same in both modes within
0.0001 ps, so the difference lies in the slack, not in the check.
OpenSTA holds times in single precision, whose step is 0.0009 ps at
10 ns, the shift period, and 0.00006 ps at the functional period, so the
difference is two or three such steps. That this is the cause was not
shown. The step's allowance of 0.001 ps was not changed, so it still
fails, and the miss stays open.

The other 1,647 checks are within the rounding or pessimistic, by up to
1.65 ps for setup at SS.
