# Upolu-BRX clock slew mend

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load the typical corner alone
# Sign-off holds every register's clock pin to 60 ps of slew at the typical
# corner, which the flow's repairs at SS and FF do not see. The session
# loads that corner only, since with several loaded a pin's slew property
# gives the slowest. flow/clock_timing.tcl times the result at SS and FF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
set block [ord::get_db_block]

proc clock_pin_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical *CLK] {
        lappend slews [list [get_property $pin slew_max] $pin]
    }
    return [lsort -real -decreasing -index 0 $slews]
}

# Find the clock nets whose sinks come near the limit
# The flow's extraction is the one sign-off uses, so 2 ps under the limit
# covers rounding. A leaf in route run 10 reached 60.6 ps on 20 sinks.
set limit 60.0
set target 58.0
set drivers {}
foreach entry [clock_pin_slews] {
    lassign $entry slew pin
    if {$slew <= $target} {
        break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {$cell ni $drivers} {
        lappend drivers $cell
        puts [format "Clock slew: %.2f ps at %s, driven by %s (%s)" $slew [get_full_name $pin] \
            $cell [get_property [get_cells $cell] ref_name]]
    }
}
if {[llength $drivers] == 0} {
    puts [format "Clock slew: every clock pin at or under %.1f ps at TT, nothing to mend" $target]
    exit
}

# Move each driver to SLVT
# In ASAP7 the Vt flavours of a cell share its outline and pin shapes, so
# the swap keeps every wire and the extraction stands. A larger buffer
# would move cells and need a new detailed route.
foreach cell $drivers {
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $master -> base]} {
        error "Clock slew: $cell is $master, which has no faster Vt"
    }
    set faster [[ord::get_db] findMaster ${base}_SL]
    if {$faster eq "NULL"} {
        error "Clock slew: no master ${base}_SL for $cell"
    }
    $inst swapMaster $faster
    puts "Clock slew: $cell from $master to ${base}_SL"
}

# Check the slew
set worst [lindex [clock_pin_slews] 0]
if {[lindex $worst 0] > $limit} {
    error [format "Clock slew: %.2f ps at %s after the swap" [lindex $worst 0] [get_full_name [lindex $worst 1]]]
}
puts [format "Clock slew: worst clock pin %.2f ps at TT after the swap" [lindex $worst 0]]

# Write the database and the netlist again
write_db $build/6_final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
