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

The step fails, on ``scan_in[4]``. Both checks are the setup of a scan
input in shift mode at FF, where the block has 5,869 ps of slack. The
models' checks are measured with the functional constraints only
(``flow/views_model.tcl``) and rounded up to the Liberty's five decimals,
so a shift-mode path that is a fraction of a femtosecond slower than the
functional one is not covered. In views run 4 the largest difference was
+0.001 ps, within the step's rounding allowance. The cause was not traced
further, and the models were not changed.

The other 1,646 checks are within the rounding or pessimistic, by up to
1.65 ps for setup at SS.
