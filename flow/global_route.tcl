# Upolu-BRX global route

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/4_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on routed estimates
# The constraints are read again on the routes, since the port budgets
# count from the register at the mean clock arrival that they pick when
# read. scan_en is freed so that the shift paths keep their hold repair. Slew and
# capacitance keep a 20% margin, since the routed wires of route run 2 came
# out up to 17% more capacitive than these estimates on long nets.
estimate_parasitics -global_routing
read_sdc constraints/upolu_brx.func.sdc
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

# Repair setup, then slew that sizing broke, then hold
# Setup keeps a 10 ps margin: without one, route run 4 left global route at
# +1.1 ps and signed off at +1.9 ps, so a run whose routed wires come out a
# little slower than the guides' estimate would miss and leave the repair to
# the closing ECO's detailed route of the whole die. Hold keeps a 15 ps
# margin for the slew repair after it and for the extracted wires. Hold
# repair may not take setup slack: allowed to, it put two hold buffers ahead
# of a coefficient's broadcast tree and missed setup by 19 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# Repair slew and capacitance last, then hold again where that cost it
# Hold buffers load their drivers, so the stage ends on a slew repair. A
# round repeats only while hold at FF or SS is under 5 ps on the new routes.
set hold_floor 5.0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
    estimate_parasitics -global_routing
    set hold_ff [sta::time_sta_ui [sta::worst_slack_scene ff min]]
    set hold_ss [sta::time_sta_ui [sta::worst_slack_scene ss min]]
    puts [format "GRT round %d: hold at FF %.1f ps, at SS %.1f ps" $round $hold_ff $hold_ss]
    if {min($hold_ff, $hold_ss) >= $hold_floor || $round == 3} {
        break
    }
    repair_timing -hold -hold_margin 15 -max_buffer_percent 40
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Stop unless slew, capacitance and fanout keep half their margin
estimate_parasitics -global_routing
set slew_ratio [sta::max_slew_check_slack_limit]
set cap_ratio [sta::max_capacitance_check_slack_limit]
set fanout_ratio [sta::max_fanout_check_slack_limit]
puts [format "GRT: slew, capacitance and fanout slack at least %.1f%%, %.1f%% and %.1f%% of their limits" \
    [expr {100 * $slew_ratio}] [expr {100 * $cap_ratio}] [expr {100 * $fanout_ratio}]]
if {$slew_ratio < 0.1 || $cap_ratio < 0.1 || $fanout_ratio < 0.0} {
    error "GRT: slew, capacitance or fanout within 10% of its limit"
}
if {min($hold_ff, $hold_ss) < 0.0} {
    error "GRT: hold missed on the guides"
}

# Check antennas on the guides
check_antennas -report_file $reports/5_1_antennas.txt

# Report timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_clock_skew -setup -scenes ss > $reports/5_1_skew.txt
report_clock_skew -hold -scenes ff >> $reports/5_1_skew.txt
puts [format "GRT: worst setup slack at SS %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
puts [format "GRT: worst hold slack at FF %.1f ps, at SS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
    [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
