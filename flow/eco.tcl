# Upolu-BRX closing ECO

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_2_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_3_routed.spef
read_spef $build/5_3_routed.spef
unset_case_analysis [get_ports scan_en]
puts [format "ECO before: worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene ff min]]]

# Note every cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew, then hold at every corner
# The fill is taken out so that hold buffers find room, and goes back in
# before the changed nets are routed.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Legalize only the new and resized cells
# The others are locked meanwhile, so that their routed nets stay intact.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill the rows again before routing
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# Unroute every net whose pins were added, resized or moved
set nets {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells added or changed, [dict size $nets] nets to route again"

# Route the changed nets
detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/5_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
if {![design_is_routed]} {
    error "ECO: some nets are not routed"
}


write_db $build/5_3_eco.odb
