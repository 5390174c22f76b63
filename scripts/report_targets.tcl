# Upolu-BRX targets beyond sign-off

set failures 0
set table {}
set summary {}

# Record a figure for the summary file
proc figure {key value} {
    dict set ::summary $key $value
}

# Record a target's verdict
proc verdict {target measured bar result} {
    lappend ::table [list $target $measured $bar $result]
    figure $target [string map {" " _} $result]
    if {$result eq "FAIL"} {
        incr ::failures
    }
    puts "Targets: $result $target, $measured"
}

# Read a bar from the environment, which may tighten it but never loosen it
proc bar {name default side} {
    set key TARGET_$name
    if {![info exists ::env($key)]} {
        return $default
    }
    set value $::env($key)
    if {![string is double -strict $value]} {
        error "$key=$value is not a number"
    }
    if {$side eq "max" ? $value > $default : $value < $default} {
        error "$key=$value would loosen the bar of $default"
    }
    puts "Targets: $key tightens the bar from $default to $value"
    return $value
}

# Write the summary and the table, and end with the verdict
proc finish {} {
    set reports $::reports
    file mkdir $reports
    set file [open $reports/targets.txt w]
    dict for {key value} $::summary {
        puts $file "$key=$value"
    }
    close $file
    puts ""
    puts [format "%-22s %-58s %-30s %s" Target Measured Bar Verdict]
    foreach row $::table {
        puts [format "%-22s %-58s %-30s %s" {*}$row]
    }
    puts ""
    puts "Targets: summary in $reports/targets.txt"
    if {$::failures} {
        puts "Targets: FAIL, $::failures missed or not measured"
        exit 1
    }
    puts "Targets: PASS"
    exit 0
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set odb $::env(ODB)
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file join [file dirname $odb] reports]}]
file delete $reports/targets.txt
figure odb $odb

# Read the database
puts "Targets: reading $odb"
if {![file readable $odb] || [catch {read_db $odb} message]} {
    verdict database "not read" "a readable database" FAIL
    finish
}
source flow/libraries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances as the statement of work counts cells
# Taps, fill and decap cells are physical only and tie cells are counted
# apart, so none of them enters the Vt mix. The SRAMs are macros, not cells.
proc sort_instances {block} {
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            set group macro
        } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            set group tap
        } elseif {$type eq "CORE_SPACER"} {
            set group [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
        } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
            set group tie
        } else {
            set group cell
        }
        dict lappend groups $group $inst
    }
    return $groups
}

# Add up the area of the cells and macros
proc area {groups names dbu} {
    set total 0.0
    foreach name $names {
        foreach inst [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}] {
            set master [$inst getMaster]
            set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$total / $dbu / $dbu}]
}

set groups [sort_instances $block]
foreach group {cell tie tap fill decap macro} {
    figure count_$group [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
}
puts "Targets: cells are counted as the statement of work counts them, standard cells without taps,\
    fill and decap cells, with tie cells counted apart and the SRAMs as macros"
puts [format "Targets: %d cells, %d tie cells, %d taps, %d fill, %d decap, %d macros" \
    [dict get $summary count_cell] [dict get $summary count_tie] [dict get $summary count_tap] \
    [dict get $summary count_fill] [dict get $summary count_decap] [dict get $summary count_macro]]

# Measure the outline
if {[catch {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach {name box} [list die $die core $core] {
        figure ${name}_width_um [format %.3f [expr {double([$box dx]) / $dbu}]]
        figure ${name}_height_um [format %.3f [expr {double([$box dy]) / $dbu}]]
        figure ${name}_area_um2 [format %.1f [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]]
        puts [format "Targets: %s %.3f x %.3f um, %.1f um2" $name \
            [dict get $summary ${name}_width_um] [dict get $summary ${name}_height_um] [dict get $summary ${name}_area_um2]]
    }
    set die_aspect [expr {double([$die dx]) / [$die dy]}]
    set core_aspect [expr {double([$core dx]) / [$core dy]}]
    figure die_aspect [format %.3f $die_aspect]
    figure core_aspect [format %.3f $core_aspect]
    set rectangle [[$block getDieAreaPolygon] isRect]
    set low [bar ASPECT_MIN 1.9 min]
    set high [bar ASPECT_MAX 2.1 max]
    set held [expr {$rectangle && $low <= min($die_aspect, $core_aspect) && max($die_aspect, $core_aspect) <= $high}]
    verdict outline [format "die %.3f:1, core %.3f:1, die %s" $die_aspect $core_aspect \
        [expr {$rectangle ? "a rectangle" : "not a rectangle"}]] \
        "a rectangle, $low to $high:1" [expr {$held ? "PASS" : "FAIL"}]
} message]} {
    verdict outline "not measured: $message" "a rectangle of about 2:1" FAIL
}

# Measure the utilization and the row density of this database
# Neither has a bar here. The statement of work sets only the starting
# utilization, and the rows are held by thirds below.
if {[catch {
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area [area $groups {cell tie} $dbu]
    set macro_area [area $groups macro $dbu]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    figure cell_area_um2 [format %.1f $cell_area]
    figure macro_area_um2 [format %.1f $macro_area]
    figure row_area_um2 [format %.1f $row_area]
    figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    figure row_density_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]
    puts [format "Targets: utilization %.2f%%, %.1f um2 of cells and %.1f um2 of SRAMs on %.1f um2 of core" \
        [dict get $summary utilization_pct] $cell_area $macro_area $core_area]
    puts [format "Targets: row density %.2f%%, %.1f um2 of cells on %.1f um2 of rows" \
        [dict get $summary row_density_pct] $cell_area $row_area]
} message]} {
    verdict utilization "not measured: $message" "a figure" FAIL
}

# Measure the starting utilization on the floorplan database
# The core must be the one of this database, or the figure would belong to
# another outline.
set start_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : [file join [file dirname $odb] 2_floorplan.odb]}]
figure floorplan_odb $start_odb
if {[catch {
    puts "Targets: reading $start_odb"
    if {![file readable $start_odb]} {
        error "$start_odb does not exist"
    }
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_odb
    set start_block [[$start getChip] getBlock]
    set start_core [$start_block getCoreArea]
    set start_dbu [$start_block getDbUnitsPerMicron]
    set start_groups [sort_instances $start_block]
    set start_area [expr {[area $start_groups {cell tie macro} $start_dbu] / ([$start_core dx] * double([$start_core dy]) / $start_dbu / $start_dbu)}]
    set same [expr {$start_dbu == $dbu && [$start_core xMin] == [$core xMin] && [$start_core yMin] == [$core yMin]
        && [$start_core xMax] == [$core xMax] && [$start_core yMax] == [$core yMax]}]
    figure starting_utilization_pct [format %.2f [expr {100.0 * $start_area}]]
    set low [bar UTILIZATION_MIN 52 min]
    set high [bar UTILIZATION_MAX 56 max]
    verdict starting_utilization [format "%.2f%% at %s, %s" [expr {100.0 * $start_area}] [file tail $start_odb] \
        [expr {$same ? "same core" : "another core"}]] "$low to $high% on this core" \
        [expr {$same && $low <= 100.0 * $start_area && 100.0 * $start_area <= $high ? "PASS" : "FAIL"}]
    odb::dbDatabase_destroy $start
} message]} {
    verdict starting_utilization "not measured: $message" "54% at the floorplan" FAIL
}

# Count the cells of each Vt
if {[catch {
    set mix {L 0 R 0 SL 0}
    foreach inst [dict get $groups cell] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            error "no Vt in the name of $name"
        }
        dict incr mix $vt
    }
    set total [dict get $summary count_cell]
    foreach {vt label} {L lvt R rvt SL slvt} {
        figure ${label}_cells [dict get $mix $vt]
        figure ${label}_pct [format %.2f [expr {100.0 * [dict get $mix $vt] / $total}]]
    }
    puts [format "Targets: Vt mix of %d cells, LVT %d (%.2f%%), RVT %d (%.2f%%), SLVT %d (%.2f%%)" $total \
        [dict get $mix L] [dict get $summary lvt_pct] [dict get $mix R] [dict get $summary rvt_pct] \
        [dict get $mix SL] [dict get $summary slvt_pct]]

    set slvt_max [bar SLVT_MAX_PCT 25 max]
    verdict slvt_share [format "%.2f%% (%d of %d cells)" [dict get $summary slvt_pct] [dict get $mix SL] $total] \
        "at most $slvt_max% of cells" [expr {[dict get $summary slvt_pct] <= $slvt_max ? "PASS" : "FAIL"}]

    # Hold the RVT floor only after the leakage recovery
    set rvt_min [bar RVT_MIN_PCT 30 min]
    set recovered [expr {[info exists ::env(RECOVERED)] && $::env(RECOVERED) eq "1"}]
    set measured [format "%.2f%% (%d of %d cells)" [dict get $summary rvt_pct] [dict get $mix R] $total]
    if {$recovered} {
        verdict rvt_share $measured "at least $rvt_min% of cells" \
            [expr {[dict get $summary rvt_pct] >= $rvt_min ? "PASS" : "FAIL"}]
    } else {
        verdict rvt_share $measured "at least $rvt_min% after recovery" "not yet held"
    }
} message]} {
    verdict vt_mix "not measured: $message" "every cell of a known Vt" FAIL
}

# Walk from a clock net up to its port through buffers, inverters and gates
# Returns the nearest clock gate, the buffers and inverters on the way and
# the port, and keeps each net's answer, since thousands of sinks share them.
proc upstream {net} {
    set key [$net getName]
    if {[info exists ::upstream($key)]} {
        return $::upstream($key)
    }
    set found [list "" {} ""]
    set ports [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $ports]} {
        set found [list "" {} [[lindex $ports 0] getName]]
    } elseif {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![info exists ::repeater($master)]} {
            set cell [lindex [get_lib_cells -quiet */$master] 0]
            set ::repeater($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* $master]} {
            lassign [upstream [[$inst findITerm CLK] getNet]] gate buffers port
            set found [list [$inst getName] $buffers $port]
        } elseif {$::repeater($master) && [llength $inputs] == 1} {
            lassign [upstream [[lindex $inputs 0] getNet]] gate buffers port
            set found [list $gate [linsert $buffers end [$inst getName]] $port]
        }
    }
    set ::upstream($key) $found
    return $found
}

# Give the minimum, maximum, mean and spread of a list of times
proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}

# Measure insertion delay and skew at the registers and SRAM clock pins
# Each sink's arrival is the midpoint of its early and late arrival of the
# rising edge, which takes out the 5% derate.
set early {}
set late {}
set clock_error ""
if {[catch {
    set ::clock_tree_built 1
    read_sdc constraints/upolu_brx.func.sdc

    if {[info exists ::env(SPEF_SS)] || [info exists ::env(SPEF_FF)]} {
        foreach corner {ss ff} {
            set spef $::env(SPEF_[string toupper $corner])
            puts "Targets: reading $spef at $corner"
            read_spef -corner $corner $spef
        }
        figure parasitics spef
    } else {
        puts "Targets: estimating parasitics from the placement"
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        figure parasitics placement
    }

    set sinks [all_registers -clock_pins]
    foreach inst [dict get $groups macro] {
        foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter is_clock] {
            if {$pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    sta::worst_slack_cmd max
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                    continue
                }
                set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
                set key [list $clock $corner $pin]
                if {$side eq "min"} {
                    dict set early {*}$key [expr {[dict exists $early {*}$key] ? min($time, [dict get $early {*}$key]) : $time}]
                } else {
                    dict set late {*}$key [expr {[dict exists $late {*}$key] ? max($time, [dict get $late {*}$key]) : $time}]
                }
            }
            $paths finish
        }
    }
} message]} {
    set clock_error $message
}

foreach clock {clk reg_clk} {
    if {[catch {
        if {$clock_error ne ""} {
            error $clock_error
        }
        set propagated [[sta::find_clock $clock] is_propagated]
        set buffers {}
        set gates {}
        set pins {}
        set registers 0
        set macro_pins {}
        foreach corner {ss ff} {
            if {[dict exists $late $clock $corner]} {
                set pins [lsort -unique [concat $pins [dict keys [dict get $late $clock $corner]]]]
            }
        }
        foreach pin $pins {
            set instance [sta::sta_to_db_inst [$pin instance]]
            if {[[$instance getMaster] isBlock]} {
                lappend macro_pins $pin
            } else {
                incr registers
            }
            lassign [upstream [[sta::sta_to_db_pin $pin] getNet]] gate path port
            foreach buffer $path {
                dict set buffers $buffer 1
            }
            dict lappend gates [expr {$gate eq "" ? "ungated" : $gate}] $pin
        }
        figure clock_${clock}_sinks [llength $pins]
        figure clock_${clock}_registers $registers
        figure clock_${clock}_sram_pins [llength $macro_pins]
        figure clock_${clock}_buffers [dict size $buffers]
        puts [format "Targets: %s reaches %d sinks (%d registers, %d SRAM clock pins) through %d buffers and inverters" \
            $clock [llength $pins] $registers [llength $macro_pins] [dict size $buffers]]

        foreach corner {ss ff} {
            set times {}
            foreach pin $pins {
                if {![dict exists $early $clock $corner $pin] || ![dict exists $late $clock $corner $pin]} {
                    error "no arrival at [get_full_name $pin] at $corner"
                }
                dict set times $pin [expr {([dict get $early $clock $corner $pin] + [dict get $late $clock $corner $pin]) / 2.0}]
            }
            if {![dict size $times]} {
                continue
            }
            lassign [spread [dict values $times]] low high mean skew
            foreach name {low high mean skew} label {insertion_min insertion_max insertion_mean skew} {
                figure clock_${clock}_${corner}_${label}_ps [format %.1f [set $name]]
            }
            set order [lsort -real -stride 2 -index 1 $times]
            puts [format "Targets: %s at %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                $clock $corner $low $high $mean $skew]
            puts "Targets:   earliest [get_full_name [lindex $order 0]], latest [get_full_name [lindex $order end-1]]"

            # Break the skew down by clock gate, and give the SRAMs apart
            dict for {gate members} $gates {
                set branch [lmap pin $members {dict get $times $pin}]
                lassign [spread $branch] low high mean skew
                figure clock_${clock}_${corner}_branch_${gate}_skew_ps [format %.1f $skew]
                puts [format "Targets:   %-36s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                    $gate [llength $members] $low $high $mean $skew]
            }
            if {[llength $macro_pins]} {
                lassign [spread [lmap pin $macro_pins {dict get $times $pin}]] low high mean skew
                foreach name {low high mean} label {insertion_min insertion_max insertion_mean} {
                    figure clock_${clock}_${corner}_sram_${label}_ps [format %.1f [set $name]]
                }
                puts [format "Targets:   %-36s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps, also in their branch" \
                    "SRAM clock pins" [llength $macro_pins] $low $high $mean]
            }
        }

        # Fail only a missing tree or a clock without sinks
        # The statement of work sets no bar on insertion or skew. Sign-off
        # holds the registers on port paths near the mean arrival.
        if {!$propagated} {
            set measured "not propagated"
            set result FAIL
        } elseif {![llength $pins]} {
            set measured "no sinks"
            set result FAIL
        } elseif {![dict size $buffers]} {
            set measured "[llength $pins] sinks and no clock buffers, so no tree"
            set result FAIL
        } else {
            set measured [format "%d sinks, %d buffers, skew %s/%s ps at ss/ff" [llength $pins] [dict size $buffers] \
                [dict get $summary clock_${clock}_ss_skew_ps] [dict get $summary clock_${clock}_ff_skew_ps]]
            set result PASS
        }
        verdict clock_$clock $measured "a built tree with sinks" $result
    } message]} {
        verdict clock_$clock "not measured: $message" "a built tree with sinks" FAIL
    }
}

# Measure the density of each third with the flow's own script
# Fill and decap cells are taken out of the block in memory first, because
# the script counts every placed cell and fill would read as full rows. The
# database is never written.
if {[catch {
    foreach group {fill decap} {
        foreach inst [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}] {
            odb::dbInst_destroy $inst
        }
    }
    lassign [apply {{} {
        source flow/density.tcl
        return [list $cells $rows]
    }}] cells rows
    set densities {}
    foreach name {west middle east} cell $cells row $rows {
        lappend densities [expr {100.0 * $cell / $row}]
        figure density_${name}_pct [format %.2f [lindex $densities end]]
    }
    set density_max [bar DENSITY_MAX_PCT 60 max]
    verdict density_thirds [format "%.1f, %.1f, %.1f%% west to east, taps included" {*}$densities] \
        "at most $density_max% each" [expr {[tcl::mathfunc::max {*}$densities] <= $density_max ? "PASS" : "FAIL"}]
} message]} {
    verdict density_thirds "not measured: $message" "at most 60% each" FAIL
}

finish
