# Upolu-BRX clock tree

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/3_place.odb
source flow/libraries.tcl
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock
# The tree builder puts macros on a tree of their own, which clocks them well
# before the flops. They are hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "CTS: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}
puts "CTS: took [llength $sram_clock_pins] SRAM clock pins off clk"

# Build the trees
# LVT buffers up to BUFx12 on M5 estimates, with sink clusters of at most 20
# flops within 40 um.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Hang each SRAM on the nearest leaf of the clk tree
# A leaf is a tree buffer that drives scan flops directly and reaches the
# clk port through buffers only, so that no clock gate stands before it.
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {$drives_flops && [clock_root $net] eq "clk"} {
        lappend leaves $inst
    }
}
puts "CTS: [llength $leaves] leaf buffers on the ungated clk tree"
if {![llength $leaves]} {
    error "CTS: no leaf buffers found on the clk tree"
}
# Give each SRAM a buffer of its own beside the nearest leaf
# Its two clock pins load a leaf with 50 fF, which would slow that leaf's
# flops by tens of ps. A buffer on the leaf's input net keeps the SRAM at the
# depth of the flops beside it.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
    set pin [[$inst findITerm rclk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set index [lsearch -exact $leaves $best]
    set name "clkbuf_sram_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "clknet_sram_[llength [$block getNets]]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm rclk] connect $net
    [$inst findITerm wclk] connect $net
    set macro [$inst getBBox]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
        set x [expr {[$macro xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$macro xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "CTS: %s on %s, buffered from %s, %.1f um from the leaf" [$inst getName] \
        [$net getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Legalize the tree buffers
detailed_placement

# Time the built tree
# The constraints are read again with propagated clocks, so that the port
# budgets follow the tree's latency.
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup -scenes ss > $build/reports/4_cts_skew.txt
report_clock_latency -scenes ss >> $build/reports/4_cts_skew.txt
report_clock_skew -hold -scenes ff >> $build/reports/4_cts_skew.txt
puts [format "CTS before repair: worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene ff min]]]

# Repair setup, then hold at every corner
# Hold takes a 10 ps margin, and the SRAM inputs' 50 ps hold comes from their
# Liberty view.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
puts [format "CTS: worst setup slack at SS %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
puts [format "CTS: worst hold slack at FF %.1f ps, at SS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
    [sta::time_sta_ui [sta::worst_slack_scene ss min]]]
report_design_area
source flow/density.tcl

write_db $build/4_cts.odb
