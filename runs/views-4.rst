Views run 4: route run 10's models against the block
====================================================

``scripts/compare_views.py``, the step that ``make views-compare`` runs,
on the views that ``make signoff`` wrote from the recovered database of
route run 10 (leakage ECO 7) at commit 625733f, run at commit 10971c8 on
six threads with every timed port (``COMPARE_PORTS=all``). The views
themselves were not written again. Their source stamp holds the SHA-256 of
that database (``5e62769c...``) and of its SPEF (``8fa9deb0...``), which
match the signed-off files. Excerpt of the log::

    Compare: comparing 394 ports in functional mode and 18 in shift mode
    Compare: block in func mode at SS took 93 s
    Compare: block in func mode at FF took 90 s
    Compare: block in shift mode at SS took 78 s
    Compare: block in shift mode at FF took 66 s
    Compare: 824 rows of port checks are in .../compare/ports.txt
    ======================  ================  ================
    Check                   SS                FF
    ======================  ================  ================
    setup                   -0.001 to +0.001  -0.001 to +0.000
    hold                    -0.000 to +0.000  -0.000 to +0.000
    clock to output, late   -0.000 to +0.001  -0.000 to +0.000
    clock to output, early  -0.000 to +0.000  -0.000 to +0.000
    ======================  ================  ================
    Compare: all 1648 checks compared, none optimistic; slacks in ps, difference is model less block

Views run 3 compared the scan ports of chains 2 and 8 in shift mode; the
comparison now takes all 18 scan ports, hence 824 checks at each corner
where that run had 796. The step fails where a model passes a check with
more than 0.001 ps more slack than the block, so every difference is
within the rounding of OpenSTA's times. The model runs took 13 to 18 s each.

What views run 3 did not check (other loads and drivers, the resets, the
clock tree path arcs, the chip's own derates, other chip-level tools) was
not checked here either.
