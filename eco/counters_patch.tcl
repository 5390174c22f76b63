# Upolu-BRX release 1.1 counter ECO: logic and placement

set_thread_count $::env(THREADS)
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(START_ODB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the counters and their inputs
# Each counter flop is an SDFH whose QN is the inverted count and whose D is
# the next count, so D already holds (clear ? 0 : count) + events, wrapped,
# and 0 in reset. The saturation taps those D nets, the event flops' QN and
# the inverted reset that the counter's own D gate already uses.
proc flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no flop $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Follow buffers back from a net to the first cell that is not a buffer
proc unbuffered_driver {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return "NULL"
        }
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $iterm
        }
        set net [pin_net $inst A]
    }
}

# Find the inverted reset among the inputs of a counter bit's D gate
# It is the input net whose buffers lead back to an inverter of the
# synchronized reset.
proc reset_enable {counter} {
    set reset [[ord::get_db_block] findNet reset]
    set gate [[driver [pin_net [flop "u_registers.${counter}\\\[0\\\]\$_SDFF_PN0_"] D]] getInst]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set source [unbuffered_driver [$iterm getNet]]
        if {$source eq "NULL"} {
            continue
        }
        set inst [$source getInst]
        if {[regexp {^INV} [[$inst getMaster] getName]]
            && [[unbuffered_driver [pin_net $inst A]] getInst] eq [[driver $reset] getInst]} {
            return [$iterm getNet]
        }
    }
    error "ECO: no inverted reset at the D gate of $counter\[0\]"
}

set counters {overflow_count error_count}
foreach counter $counters {
    for {set bit 0} {$bit < 16} {incr bit} {
        set inst [flop "u_registers.${counter}\\\[$bit\\\]\$_SDFF_PN0_"]
        dict set flops $counter $bit $inst
        dict set sums $counter $bit [pin_net $inst D]
    }
    dict set enables $counter [reset_enable $counter]
    puts "ECO: $counter: inverted reset [[dict get $enables $counter] getName]"
}
set overflow_event [pin_net [flop "overflow_event\$_SDFF_PN0_"] QN]
set error_event0 [pin_net [flop "error_events\\\[0\\\]\$_SDFF_PN0_"] QN]
set error_event1 [pin_net [flop "error_events\\\[1\\\]\$_SDFF_PN0_"] QN]

# Build the saturation
# The counts come from the flops' QN, which settle early, so that only the
# last OR gate lies on the sum's path. OVERFLOWS takes at most one event a
# cycle: it passes 0xFFFF when the count is 0xFFFF, the event is set and
# the sum's bit 0 is 0, which a clear (sum 1) never gives. ERRORS takes up
# to three: with count bits 15 to 2 all set, it passes 0xFFFF exactly when
# the sum's two low bits are below the events, which a clear (sum equal to
# the events) never gives either. Each D then becomes sum | saturate, and
# both terms are 0 in reset. Cells are listed as name, master and pin-net
# pairs; a net named eco_* is new. Cells and nets never share a name,
# since a SPEF node name would then read as a pin of the cell.
proc sum {counter bit} {
    return [dict get $::sums $counter $bit]
}
proc count_inverted {counter bit} {
    return [pin_net [dict get $::flops $counter $bit] QN]
}
set cells {}
set overflow overflow_count
foreach group {0 1 2 3} {
    set base [expr {4 * $group}]
    lappend cells [list eco_overflow_any${group}_gate OR4x1 \
        A [count_inverted $overflow $base] B [count_inverted $overflow [expr {$base + 1}]] \
        C [count_inverted $overflow [expr {$base + 2}]] D [count_inverted $overflow [expr {$base + 3}]] \
        Y "eco_overflow_any$group"]
}
lappend cells [list eco_overflow_carry_gate NOR3x1 A $overflow_event B [sum $overflow 0] C "eco_overflow_any0" \
    Y "eco_overflow_carry"]
lappend cells [list eco_overflow_full_gate NOR3x1 A "eco_overflow_any1" B "eco_overflow_any2" C "eco_overflow_any3" \
    Y "eco_overflow_full"]
lappend cells [list eco_overflow_saturate_gate AND3x2 A [dict get $enables $overflow] B "eco_overflow_carry" \
    C "eco_overflow_full" Y "eco_overflow_saturate"]

set errors error_count
foreach group {0 1 2} {
    set base [expr {4 * $group + 2}]
    lappend cells [list eco_errors_any${group}_gate OR4x1 \
        A [count_inverted $errors $base] B [count_inverted $errors [expr {$base + 1}]] \
        C [count_inverted $errors [expr {$base + 2}]] D [count_inverted $errors [expr {$base + 3}]] \
        Y "eco_errors_any$group"]
}
lappend cells [list eco_errors_any3_gate OR2x2 A [count_inverted $errors 14] B [count_inverted $errors 15] \
    Y "eco_errors_any3"]
lappend cells [list eco_errors_full0_gate NOR2x1 A "eco_errors_any0" B "eco_errors_any1" Y "eco_errors_full0"]
lappend cells [list eco_errors_full1_gate NOR2x1 A "eco_errors_any2" B "eco_errors_any3" Y "eco_errors_full1"]
lappend cells [list eco_errors_high_gate NOR2x1 A $error_event1 B [sum $errors 1] Y "eco_errors_high"]
lappend cells [list eco_errors_same_gate XOR2x1 A $error_event1 B [sum $errors 1] Y "eco_errors_same"]
lappend cells [list eco_errors_low_gate NOR2x1 A $error_event0 B [sum $errors 0] Y "eco_errors_low"]
lappend cells [list eco_errors_below_gate AO21x1 A1 "eco_errors_same" A2 "eco_errors_low" B "eco_errors_high" \
    Y "eco_errors_below"]
lappend cells [list eco_errors_saturate_gate AND4x2 A [dict get $enables $errors] B "eco_errors_below" \
    C "eco_errors_full0" D "eco_errors_full1" Y "eco_errors_saturate"]

# Pick the Vt of each OR gate by the slack of its bit
# The gate adds about 40 ps at SS as RVT, 30 as LVT and 22 as SLVT on the
# sum's path, and the bit must keep the leakage ECO's 10 ps of setup slack.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(START_SPEF)
}
read_sdc constraints/upolu_brx.func.sdc
set_case_analysis 0 [get_ports scan_en]
foreach {counter prefix} {overflow_count eco_overflow error_count eco_errors} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set slack [get_property [get_pins "u_registers.${counter}\\\[$bit\\\]\$_SDFF_PN0_/D"] slack_max]
        if {$slack >= 80} {
            set vt R
        } elseif {$slack >= 60} {
            set vt L
        } else {
            set vt SL
        }
        puts [format "ECO: %s\[%d\] sum has %.1f ps of setup slack, OR gate %s" $counter $bit $slack $vt]
        lappend cells [list ${prefix}_hold$bit OR2x2_$vt A [sum $counter $bit] B "${prefix}_saturate" \
            Y "${prefix}_next$bit"]
    }
}

# Note every net that the ECO touches
set changed [dict create]
proc touch {net} {
    dict set ::changed [$net getName] 1
}

# Create the cells and their nets
set new_cells {}
foreach cell $cells {
    set pins [lassign $cell name master]
    if {![regexp {_(R|L|SL)$} $master]} {
        set master ${master}_R
    }
    set lib_master [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $master {_ASAP7_75t_\1}]]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    lappend new_cells $inst
    foreach {pin net} $pins {
        if {[string match eco_* $net]} {
            set name $net
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Move each counter bit's D onto its hold gate
foreach {counter prefix} {overflow_count eco_overflow error_count eco_errors} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set d [[dict get $flops $counter $bit] findITerm D]
        touch [$d getNet]
        $d disconnect
        set next [$block findNet ${prefix}_next$bit]
        $d connect $next
    }
}
puts "ECO: [llength $new_cells] cells added, [dict size $changed] nets touched"

# Collect the free sites that fill and decap cells hold
# A run is a stretch of one row covered by adjacent fill cells. A new cell
# goes where a run can hold it nearest the centre of the cells it connects
# to, and only the fill under it is removed.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set runs {}
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {y cells_in_row} $by_row {
    set run {}
    foreach fill [lsort -integer -index 0 $cells_in_row] {
        lassign $fill x1 x2 inst
        if {[llength $run] && [lindex $run 1] == $x1} {
            lset run 1 $x2
            lset run 3 [concat [lindex $run 3] [list $inst]]
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $x1 $x2 $y [list $inst]]
        }
    }
    lappend runs $run
}
puts "ECO: [llength $runs] runs of fill"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Place the hold gates first, each beside its flop, then the trees
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc target {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                lappend points [centre $peer]
            }
        }
    }
    if {![llength $points]} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set holds {}
set trees {}
foreach inst $new_cells {
    if {[string match *_hold* [$inst getName]]} {
        lappend holds $inst
    } else {
        lappend trees $inst
    }
}
set removed_fill 0
set reach [expr {10 * $dbu}]
foreach inst [concat $holds $trees] {
    lassign [target $inst] tx ty
    set width [[$inst getMaster] getWidth]

    # Prefer whole fill cells whose widths add up to the cell's
    # Then no new fill is needed. A run that can only hold the cell with
    # fill left over is taken when no exact one lies within reach.
    set best ""
    set best_cost 1e18
    set index -1
    foreach run $runs {
        incr index
        lassign $run x1 x2 y fills
        if {$x2 - $x1 < $width || abs($y - $ty) > $reach || $x2 < $tx - $reach || $x1 > $tx + $reach} {
            continue
        }
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set x [[[lindex $fills $first] getBBox] xMin]
            set span 0
            for {set last $first} {$last < $count && $span < $width} {incr last} {
                set span [expr {[[[lindex $fills $last] getBBox] xMax] - $x}]
            }
            if {$span == $width} {
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $x $y]
                }
            }
        }
    }
    if {$best eq ""} {
        set index -1
        foreach run $runs {
            incr index
            lassign $run x1 x2 y fills
            if {$x2 - $x1 >= $width} {
                set x [expr {min(max($tx - $width / 2, $x1), $x2 - $width)}]
                set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $x $y]
                }
            }
        }
        puts "ECO: [$inst getName] leaves part of a fill cell"
    }
    if {$best eq ""} {
        error "ECO: no free run for [$inst getName]"
    }
    lassign $best index x y
    lassign [lindex $runs $index] x1 x2 y fills

    # Remove the fill under the cell and split the run
    set kept {}
    foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            odb::dbInst_destroy $fill
            incr removed_fill
        } else {
            lappend kept $fill
        }
    }
    set left {}
    set right {}
    foreach fill $kept {
        if {[[$fill getBBox] xMax] <= $x} {
            lappend left $fill
        } else {
            lappend right $fill
        }
    }
    set replacement {}
    if {[llength $left]} {
        lappend replacement [list $x1 [[[lindex $left end] getBBox] xMax] $y $left]
    }
    if {[llength $right]} {
        lappend replacement [list [[[lindex $right 0] getBBox] xMin] $x2 $y $right]
    }
    set runs [lreplace $runs $index $index {*}$replacement]

    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s at %.3f %.3f um, %.2f um from its target" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_cost) / $dbu}]]
}
puts "ECO: $removed_fill fill cells removed"

# Fill the gaps that the new cells left
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Unroute the touched nets
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "ECO: [dict size $changed] nets to route: [lsort [dict keys $changed]]"

write_db $out/8_1_patch.odb
write_def $out/8_1_patch.def
