# Upolu-BRX partial-route trial

# Route the two nets of one hold buffer on a routed database, with every
# other net keeping its wires and losing its guides, as the closing ECO
# did before it routed the whole die again. TRIAL_EXTRACT=1 extracts the
# database in the session first, as that stage did; TRIAL_FILL=kept puts
# the fill back before the route, TRIAL_FILL=removed routes without it.
# The route stops after TRIAL_ITERATIONS passes and prints its markers.

set_thread_count $::env(THREADS)
set start_db $::env(TRIAL_ODB)
set spef $::env(TRIAL_SPEF)
set out $::env(TRIAL_DIR)
set extract $::env(TRIAL_EXTRACT)
set fill $::env(TRIAL_FILL)
set iterations $::env(TRIAL_ITERATIONS)
file mkdir $out

read_db $start_db
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract in the session, or read the extraction of another
if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/trial.spef
    set spef $out/trial.spef
    puts "Trial: extracted in this session"
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_sdc constraints/upolu_brx.func.sdc
puts [format "Trial: hold at FF %.1f ps before" [sta::time_sta_ui [sta::worst_slack_scene ff min]]]

# Note the pins of every net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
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
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}

# Insert the hold buffer as the closing ECO's route branch did
remove_fillers
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -hold -hold_margin 1 -max_buffer_percent 10

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute the changed nets
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "Trial: [llength $changed] nets changed: [lsort [lmap net $changed {$net getName}]]"
global_route -end_incremental

# Drop the guides of the nets that keep their wires
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {$net in $changed} {
        incr guided
    } else {
        $net clearGuides
    }
}
puts "Trial: $guided nets keep guides"

# Put the fill back before the route, or leave it out
if {$fill eq "kept"} {
    set fill_cells {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    global_connect
    puts "Trial: fill placed before the route"
} else {
    puts "Trial: routing without fill"
}

# Route the changed nets
set start [clock seconds]
detailed_route \
    -droute_end_iter $iterations \
    -output_drc $out/route_drc.rpt \
    -verbose 1
puts "Trial: [drt::detailed_route_num_drvs] markers after $iterations passes, [expr {[clock seconds] - $start}] s"
