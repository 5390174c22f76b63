# Upolu-BRX routed ECO

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_2_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the wires and read them at both corners
# Each corner gets its own read, since a single read left fast-corner hold
# a few picoseconds off the sign-off's. The constraints are read again
# after, since the port budgets count from the register at the mean clock
# arrival that they pick when read. This session extracts only after it has
# written its database.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/upolu_brx.func.sdc
}

# Report timing in functional mode
proc report_eco {step} {
    global reports
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/5_3_${step}_setup_paths.txt
    report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/5_3_${step}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/5_3_${step}_electrical.txt
    puts [format "ECO %s: worst setup slack at SS %.1f ps, total negative slack %.1f ps" $step \
        [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
    puts [format "ECO %s: worst hold slack at FF %.1f ps, at SS %.1f ps" $step \
        [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
        [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
    puts [format "ECO %s: %d slew and %d capacitance violations" $step \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Read the routed database's parasitics
# flow/eco_extract.tcl extracts them in a session of its own, since the
# extraction re-encodes the wires that this stage writes (the reason is
# given there).
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
read_sdc constraints/upolu_brx.func.sdc
report_eco before

# Note the pins of every net
# A net's entry holds each pin with its cell's master, place and
# orientation, so that any added, resized, moved or swapped pin shows. The
# master is named without its Vt flavour: in ASAP7 the L, R and SL variants
# of a cell differ only in their implant layers, with the same outline and
# pin shapes, so a Vt swap changes no wire.
proc vt_base {master} {
    return [regsub {_(SL|L|R)$} $master {}]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [vt_base [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set fill_before [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set fill_before [list [[$inst getMaster] getName] {*}[$inst getLocation]] 1
    }
}

# Repair with the fill taken out
# scan_en is freed so that shift paths keep their hold. Sign-off reads the
# same extraction with the same engine, so the margins only cover rounding.
# Any repair here costs a detailed route over the whole die, so global route
# keeps the wide margins and this stage acts only on misses.
remove_fillers
unset_case_analysis [get_ports scan_en]

# Mend hold misses by Vt first
# A cell on a short hold path that goes to a slower Vt (SLVT to LVT, LVT
# to RVT) adds delay without a wire change, so the database needs no new
# detailed route. In route run 5 the one miss, -0.7 ps at FF on
# adc_data[52], would otherwise have taken a hold buffer, and the detailed
# route of its two nets went to 961,959 markers within its first pass. On
# each path under the target the cell nearest the endpoint with a slower
# flavour and 20 ps of setup slack at SS is swapped, launch and capture
# flops excepted. A round stands only if setup at SS stays at least
# min(before, 10 ps), hold at no corner falls, and no slew, capacitance or
# fanout violation is added; otherwise it is undone and the hold buffers
# below take what is left. The swaps come before the incremental global
# route starts: with it running, the hold repair after a swap destroyed the
# wires of the swapped cell's two nets although it changed nothing.
proc slower_vt {master} {
    if {[regexp {^(.*)_L$} $master -> base]} {
        return ${base}_R
    }
    if {[regexp {^(.*)_SL$} $master -> base]} {
        return ${base}_L
    }
    return ""
}
proc cell_setup_slack {inst} {
    set worst 1e30
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] ni {input output} || [sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    $pins finish
    return $worst
}
proc eco_state {} {
    sta::arrivals_invalid
    return [list \
        [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
        [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
        [sta::time_sta_ui [sta::worst_slack_scene ss min]] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                   + [sta::max_fanout_violation_count]}]]
}
set hold_target 1.5
# ECO_VT_ROUNDS=0 leaves every hold miss to the buffers below, which takes
# the stage through its route branch; the closing ECO record uses it so.
set vt_rounds [expr {[info exists ::env(ECO_VT_ROUNDS)] ? $::env(ECO_VT_ROUNDS) : 8}]
set vt_swapped [dict create]
lassign [eco_state] setup_start hold_ff_start hold_ss_start electrical_start
set setup_floor [expr {min($setup_start, 10.0)}]
for {set round 1} {$round <= $vt_rounds} {incr round} {
    lassign [eco_state] setup_before hold_ff_before hold_ss_before electrical_before
    set swaps [dict create]
    set short 0
    foreach corner {ff ss} {
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                         -endpoint_path_count 1 -slack_max $hold_target] {
            incr short
            set pins [[$end path] pins]
            set ends {}
            foreach pin [list [lindex $pins 0] [lindex $pins end]] {
                if {![$pin is_top_level_port]} {
                    lappend ends [$pin instance]
                }
            }
            foreach pin [lreverse $pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [$pin instance]
                if {$inst in $ends || [dict exists $swaps $inst]} {
                    continue
                }
                set master [get_property $inst ref_name]
                set slower [slower_vt $master]
                if {$slower eq "" || [cell_setup_slack $inst] < 20.0} {
                    continue
                }
                dict set swaps $inst $master
                replace_cell $inst $slower
                break
            }
        }
    }
    if {![dict size $swaps]} {
        puts "ECO: Vt round $round: $short hold paths under $hold_target ps, no cell to swap"
        break
    }
    lassign [eco_state] setup hold_ff hold_ss electrical
    puts [format "ECO: Vt round %d: %d hold paths under %.1f ps, %d cells slower: setup at SS %.1f ps, hold at FF %.1f, at SS %.1f ps, %d electrical violations" \
        $round $short $hold_target [dict size $swaps] $setup $hold_ff $hold_ss $electrical]
    if {$setup < $setup_floor || $hold_ff < $hold_ff_before || $hold_ss < $hold_ss_before
        || $electrical > $electrical_before} {
        dict for {inst master} $swaps {
            replace_cell $inst $master
        }
        puts "ECO: Vt round $round undone"
        break
    }
    dict for {inst master} $swaps {
        puts "ECO:   [get_full_name $inst] $master to [get_property $inst ref_name]"
        if {![dict exists $vt_swapped $inst]} {
            dict set vt_swapped $inst $master
        }
    }
}
puts "ECO: [dict size $vt_swapped] cells moved to a slower Vt for hold"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -repair_tns 100 -max_passes 200


repair_timing -hold -hold_margin 1 -max_buffer_percent 10

# Legalize only the new and resized cells
# The others are locked meanwhile, so that their routed pins stay put.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [vt_base [dict get $masters_before $name]] eq [vt_base [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $net
    }
}

# Count a net that lost its wires as changed
# A repair step can destroy a net's wires without changing its pins.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && $net ni $changed
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "ECO: [$net getName] lost its wires"
        lappend changed $net
    }
}
puts "ECO: [llength $changed] nets changed: [lsort [lmap net $changed {$net getName}]]"

# Note the cells whose master changed
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO: $resized cells changed their master"

# Pass the database through when nothing changed
# The copy takes the present time, so that make sees it newer than its
# stamp, and the log is flushed, since exit drops what is still buffered.
if {[llength $changed] == 0 && $resized == 0} {
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    file mtime $build/5_3_eco.odb [clock seconds]
    puts "ECO: nothing to repair, 5_3_eco.odb is 5_2_route.odb"
    flush stdout
    exit
}

# Fill the rows again
# Fill goes in before any routing, as in the route stage, so that the
# router keeps its wires clear of the decaps' metal.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route the whole die again where a net changed
# A Vt swap alone keeps every wire. Where a net changed, every signal wire
# is destroyed and the die is routed again from the guides, as in the route
# stage. Routing only the changed nets around the wires of the others did
# not converge: in route run 5 two changed nets (one hold buffer) gave
# 961,959 markers within the first pass, where route run 3 had given 12,401
# for the same kind of change, and the first attempt of this stage 1.6
# million and a crash.
if {[llength $changed] > 0} {
    global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: destroyed the wires of $destroyed nets, routing the die again"
    detailed_route \
        -droute_end_iter 64 \
        -output_drc $reports/5_3_route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} {
        error "ECO: the router left $markers markers, see 5_3_route_drc.rpt"
    }
} else {
    puts "ECO: no net changed, the wires stay as routed"
}
if {![design_is_routed]} {
    error "ECO: some nets are not routed"
}

# Check the new fill against the wires
# The router did not see fill that moved after it, and a decap carries M1
# shapes, so each fill cell that is not where it was before is checked with
# the router's rules.
set fill_markers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master] || [dict exists $fill_before [list $master {*}[$inst getLocation]]]} {
        continue
    }
    set box [$inst getBBox]
    drt::check_drc -box [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]] -output_file $reports/5_3_fill_drc.rpt
    set report [open $reports/5_3_fill_drc.rpt]
    set found [regexp -all {violation type:} [read $report]]
    close $report
    if {$found > 0} {
        puts "ECO: $found markers at [$inst getName] ($master)"
        incr fill_markers $found
    }
}
if {$fill_markers > 0} {
    error "ECO: the new fill has $fill_markers markers"
}
check_antennas -report_file $reports/5_3_antennas.txt

write_db $build/5_3_eco.odb

# Time the new wires
extract $build/5_3_eco.spef
report_eco after
