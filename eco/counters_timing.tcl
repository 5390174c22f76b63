# Upolu-BRX release 1.1 counter ECO: timing, Vt mending and netlist

set_thread_count $::env(THREADS)
set out $::env(ECO_DIR)
set reports $out/reports

read_db $out/8_3_splice.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the extracted wires at both corners, then the constraints again
# A Vt swap keeps every pin and wire, so the extraction of the spliced
# database holds for the mended one too.
foreach corner {ss ff} {
    read_spef -corner $corner $out/6_final.spef
}
read_sdc constraints/upolu_brx.func.sdc
set_case_analysis 0 [get_ports scan_en]

proc eco_state {} {
    sta::arrivals_invalid
    return [list \
        [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
        [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
        [sta::time_sta_ui [sta::worst_slack_scene ss min]] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                   + [sta::max_fanout_violation_count]}]]
}
proc faster_vt {master} {
    if {[regexp {^(.*)_R$} $master -> base]} {
        return ${base}_L
    }
    if {[regexp {^(.*)_L$} $master -> base]} {
        return ${base}_SL
    }
    return ""
}

# Mend setup by Vt
# The OR gate adds 20 to 40 ps to a sum whose slack can be as low as 36 ps
# at SS, and a released clock leaf net moves the clock of the flops that it
# drives, so paths elsewhere can lose a few picoseconds. On each setup path
# under the target, the cell nearest
# the endpoint with a faster flavour is swapped (RVT to LVT, LVT to SLVT),
# flops and the clock tree excepted. A round stands only if hold at no corner falls under the
# closing ECO's 1.5 ps and no slew, capacitance or fanout violation is
# added.
set setup_target 10.5
set swapped [dict create]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_6_electrical_before.txt
lassign [eco_state] setup_start hold_ff_start hold_ss_start electrical_start
for {set round 1} {$round <= 6} {incr round} {
    set swaps [dict create]
    set short 0
    foreach end [find_timing_paths -path_delay max -scenes ss \
                     -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_target] {
        incr short
        foreach pin [lreverse [[$end path] pins]] {
            if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
                continue
            }
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            set faster [faster_vt $master]
            if {[dict exists $swaps $inst] || [regexp {^(SDF|DFF|ICG)} $master] || $faster eq ""} {
                continue
            }
            dict set swaps $inst $master
            replace_cell $inst $faster
            break
        }
    }
    if {![dict size $swaps]} {
        puts "ECO: Vt round $round: $short paths under $setup_target ps, no cell to swap"
        break
    }
    lassign [eco_state] setup hold_ff hold_ss electrical
    puts [format "ECO: Vt round %d: %d paths under %.1f ps, %d cells faster: setup at SS %.1f ps, hold at FF %.1f, at SS %.1f ps, %d electrical violations" \
        $round $short $setup_target [dict size $swaps] $setup $hold_ff $hold_ss $electrical]
    if {min($hold_ff, $hold_ss) < 1.5 || $electrical > $electrical_start} {
        dict for {inst master} $swaps {
            replace_cell $inst $master
        }
        puts "ECO: Vt round $round undone"
        break
    }
    dict for {inst master} $swaps {
        puts "ECO:   [get_full_name $inst] $master to [get_property $inst ref_name]"
        if {![dict exists $swapped $inst]} {
            dict set swapped $inst $master
        }
    }
}
puts "ECO: [dict size $swapped] cells moved to a faster Vt for setup"

write_db $out/8_6_mended.odb

# Write the netlist without physical cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# Report the whole block and the paths through the new cells
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/8_6_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/8_6_hold_paths.txt
report_checks -path_delay max -scenes ss -through [get_pins eco_*/Y] -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/8_6_new_setup_paths.txt
report_checks -path_delay min -scenes ff -through [get_pins eco_*/Y] -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/8_6_new_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_6_electrical.txt

lassign [eco_state] setup hold_ff hold_ss electrical
set new_setup 1e30
set new_hold 1e30
foreach pin [get_pins eco_*/Y] {
    foreach {property worst} {slack_max new_setup slack_min new_hold} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set $worst [expr {min([set $worst], $slack)}]
        }
    }
}
puts [format "ECO: worst setup slack at SS %.1f ps (%.1f before the ECO's Vt swaps), through the new cells %.1f ps" \
    $setup $setup_start $new_setup]
puts [format "ECO: worst hold slack at FF %.1f ps, at SS %.1f ps, through the new cells %.1f ps" \
    $hold_ff $hold_ss $new_hold]
puts "ECO: $electrical slew, capacitance and fanout violations"

# Hold the ECO to the closing margins
# Setup keeps the leakage ECO's 10 ps, hold the closing ECO's 1.5 ps target,
# and no pin may break a slew, capacitance or fanout limit.
set failed 0
if {$setup < 10.0} {
    puts "ECO: FAIL setup at SS is under 10 ps"
    set failed 1
}
if {min($hold_ff, $hold_ss) < 1.5} {
    puts "ECO: FAIL hold is under 1.5 ps"
    set failed 1
}
if {$electrical > 0} {
    puts "ECO: FAIL $electrical slew, capacitance or fanout violations"
    set failed 1
}
if {$failed} {
    exit 1
}
