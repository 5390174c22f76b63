# Upolu-BRX view read-back

set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
    incr ::failures
    puts "Check views: FAIL $message"
}

proc compare_ports {what names directions} {
    set missing {}
    set extra {}
    set turned {}
    foreach name [dict keys $::ports] {
        if {![dict exists $directions $name]} {
            lappend missing $name
        } elseif {[dict get $directions $name] ne [dict get $::ports $name]} {
            lappend turned $name
        }
    }
    foreach name $names {
        if {![dict exists $::ports $name]} {
            lappend extra $name
        }
    }
    foreach {list text} [list $missing "lacks" $extra "has extra" $turned "turns the direction of"] {
        if {[llength $list]} {
            set more [expr {[llength $list] > 8 ? " and [expr {[llength $list] - 8}] more" : ""}]
            fail "$what $text [join [lrange [lsort -dictionary $list] 0 7] {, }]$more"
        }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
        puts "Check views: $what has the netlist's [dict size $::ports] ports"
    }
}

# Read the kit and the SRAM at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
set corner ss
source flow/views_corner.tcl

# Link the netlist
read_verilog $views/upolu_brx.v
link_design upolu_brx
set block [ord::get_db_block]
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "Check views: linked [llength [$block getInsts]] instances and [dict size $ports] ports"
if {[dict size $ports] == 0} {
    fail "the netlist has no ports"
}

# Read the parasitics
# Only a net that drives nothing, such as an unread input, may go without
# parasitics.
read_spef $views/upolu_brx.spef
set report $views/work/check_$mode.annotation.txt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> unannotated listed partial]} {
    fail "no annotation count in $report"
} else {
    set unloaded 0
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        if {[llength [get_ports -quiet $driver]]} {
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $driver]]]
        } else {
            set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $driver]]]] - 1}]
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            fail "the SPEF has no parasitics for $driver"
        }
    }
    if {$partial > 0} {
        fail "the SPEF annotates $partial drivers only in part"
    }
    puts "Check views: the SPEF annotates every driver but $unloaded that drive nothing"
}

# Read the constraints
read_sdc $views/upolu_brx.$mode.sdc
set report $views/work/check_$mode.setup.txt
check_setup -verbose > $report
if {[file size $report] > 0} {
    fail "check_setup finds problems with the $mode constraints, see $report"
} else {
    puts "Check views: check_setup is clean with the $mode constraints"
}
if {[llength [all_clocks]] != 2} {
    fail "the $mode constraints define [llength [all_clocks]] clocks, not clk and reg_clk"
}
puts [format "Check views: %s mode at SS, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] [sta::time_sta_ui [sta::worst_slack_scene ss min]]]

# Read the abstract
read_lef $views/upolu_brx.lef
set master [[ord::get_db] findMaster upolu_brx]
if {$master eq "NULL"} {
    fail "$views/upolu_brx.lef has no macro upolu_brx"
} else {
    set names {}
    set directions {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            lappend supplies "[$mterm getName] $type"
            continue
        }
        lappend names [$mterm getName]
        dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
    }
    compare_ports "the abstract" $names $directions
    if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
        fail "the abstract has the supply pins {$supplies}, not VDD and VSS"
    }
    puts [format "Check views: the abstract is %.3f x %.3f um" \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Read the timing models
foreach library {upolu_brx_ss_late upolu_brx_ss_early upolu_brx_ff_late upolu_brx_ff_early} {
    read_liberty $views/$library.lib
    set cell [get_lib_cells $library/upolu_brx]
    set names {}
    set directions {}
    foreach pin [get_lib_pins $library/upolu_brx/*] {
        if {![$pin is_bus]} {
            lappend names [get_name $pin]
            dict set directions [get_name $pin] [get_property $pin direction]
        }
    }
    compare_ports "the model $library" $names $directions

    # Find the ports without an arc
    # Clocks have only their insertion, scan_en is held in functional mode,
    # and an input that the netlist leaves unread has no check.
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [get_name [$arc_set to]] [$arc_set role]
    }
    set timed 0
    foreach {name direction} $ports {
        set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {$name in {clk reg_clk}} {
            if {"min clock tree path" ni $roles || "max clock tree path" ni $roles} {
                fail "the model $library gives no clock insertion at $name"
            }
        } elseif {$direction eq "output"} {
            if {"Reg Clk to Q" ni $roles} {
                fail "the model $library has no clock-to-output arc to $name"
            } else {
                incr timed
            }
        } elseif {"setup" in $roles} {
            incr timed
        } elseif {$name ne "scan_en" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0} {
            fail "the model $library has no setup check at $name"
        }
    }
    puts "Check views: the model $library times $timed ports"
}

if {$failures > 0} {
    puts "Check views: $failures checks failed in $mode mode"
    exit 1
}
puts "Check views: PASS in $mode mode"
