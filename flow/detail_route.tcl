# Upolu-BRX detailed route

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "Route: the database has no global routes"
}

# Fill the rows
# Decaps first, then fillers. Each gap takes the implant of its neighbours,
# so every Vt's fill cells are offered. They go in before routing, since
# the router then keeps its wires clear of their metal.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Check antennas and connectivity
# The kit's technology file carries no antenna rules, so the check has
# nothing to hold and the sign-off's antenna check is the one that counts.
check_antennas -report_file $reports/5_2_antennas.txt
if {![design_is_routed]} {
    error "Route: some nets are not routed"
}
report_design_area

write_db $build/5_2_route.odb
