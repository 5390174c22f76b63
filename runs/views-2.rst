Views run 2: hand-off views of route run 5
==========================================

``make views`` and ``make views-compare`` on the recovered database of route
run 5 (leakage ECO 3), in the clean run's clone at commit 3f85804, as
views run 1 describes. Every view was written and read back::

    Check views: linked 59815 instances and 407 ports
    Check views: the SPEF annotates every driver but 8 that drive nothing
    Check views: check_setup is clean with the func constraints
    Check views: func mode at SS, worst setup slack 10.5 ps, worst hold slack 18.0 ps
    Check views: the abstract has the netlist's 407 ports
    Check views: the abstract is 188.514 x 96.660 um
    Check views: the model upolu_brx_ss times 396 ports
    Check views: the model upolu_brx_ff times 396 ports
    Check views: PASS in func mode
    Route trial: PASS, every pin reached without a router marker
    Views: all views in build/views read back

Setup at SS, 10.5 ps, equals the leakage ECO's own figure. Each model was
written in a session with one corner loaded, from the functional
constraints less their one ``set_driving_cell`` line. Clock insertion, in
ps (the models' clock tree path arcs, and the mean arrival at the
registers measured in the model sessions):

=========  ======  ==========  ======  ==========
Clock      Corner  Earliest    Mean    Latest
=========  ======  ==========  ======  ==========
clk        SS      233.6       252.3   324.6
clk        FF      141.4       155.0   193.3
reg_clk    SS      52.9        56.3    59.9
reg_clk    FF      32.3        34.8    37.3
=========  ======  ==========  ======  ==========

Model against block
-------------------

``scripts/compare_views.py`` compared 42 port checks in both modes at SS
and FF (difference is model less block, in ps):

=========================  =================  =================
Check                      SS                 FF
=========================  =================  =================
input setup                +7.6 to +21.5      +3.9 to +13.3
input hold                 +7.9 to +26.4      +3.8 to +11.1
clock to output, late      -9.1 to -3.5       -5.7 to -4.1
clock to output, early     +15.3 to +26.0     +8.4 to +14.2
=========================  =================  =================

The model leaves out the block's 5% on-chip variation, which makes its
input checks and its early clock-to-output optimistic, and gives one
clock-to-output per edge. Its late clock-to-output is a few ps
pessimistic. The integration notes give these margins to the integrator.
