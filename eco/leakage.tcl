# Upolu-BRX leakage recovery

set odb $::env(ODB)
set eco_dir $::env(ECO_DIR)
set setup_margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 10.0}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 5.0}]
set largest_batch 8000
set smallest_batch 50
set corners {ss tt ff}
set start [clock seconds]

proc progress {text} {
    puts [format "ECO: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the closed database at every corner
progress "reading $odb at [join $corners {, }]"
source eco/session.tcl
set groups [sort_instances]
set clock_cells {}
foreach inst [dict get $groups clock] {
    dict set clock_cells $inst 1
}

# Give the worst setup or hold slack of the paths through a cell, in ps
# The clock pins are left out, since a flop's clock pin carries the tree's
# slack and not that of the flop's own paths.
proc cell_slack {inst property} {
    set worst 1e30
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] ni {input output} || [sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    $pins finish
    return $worst
}

# List the slew, capacitance and fanout violators of every corner
# Each key is {kind corner pin} and each value the slack as reported. The
# worst pins are listed and the violated ones kept, because the timer's
# -violators list leaves out capacitance violators (it missed _73365_/Y,
# which the plain list and the sign-off show).
proc electrical {} {
    set found {}
    set listed 1000
    foreach corner $::corners {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner \
            -max_count $listed -no_line_splits
        set text [sta::redirect_string_end]
        set kind ""
        set count(slew) 0
        set count(capacitance) 0
        set count(fanout) 0
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
                continue
            }
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack verdict]} {
                if {$kind eq ""} {
                    error "check line before any check heading: $line"
                }
                if {$verdict eq "VIOLATED"} {
                    dict set found [list $kind $corner $pin] $slack
                    incr count($kind)
                }
            }
        }
        foreach kind {slew capacitance fanout} {
            if {$count($kind) >= $listed} {
                error "$listed or more $kind violators at $corner, more than the list holds"
            }
        }
    }
    return $found
}

# Time the design and list what is worse than allowed
# Setup and hold must stay at their margin or, where the closed database
# was already below it, at its value. A slew, capacitance or fanout
# violator must already be one in the closed database, and no worse.
#
# Each judgement times the design from scratch: in a trial on route run 4,
# after some hundred swaps and undos, the timer's incremental worst slack
# read -755 ps of setup at every corner where a new search gave +1.21 ps,
# and 21.8 ps of hold where it gave 15.3 ps, so it can also hide a miss.
proc worst_slack {corner type} {
    return [format %.2f [sta::time_sta_ui [sta::worst_slack_scene $corner $type]]]
}

proc judge {} {
    set failures {}
    sta::arrivals_invalid
    foreach corner $::corners {
        set setup [worst_slack $corner max]
        set hold [worst_slack $corner min]
        if {$setup < $::required(setup,$corner)} {
            lappend failures [list setup $corner $setup]
        }
        if {$hold < $::required(hold,$corner)} {
            lappend failures [list hold $corner $hold]
        }
    }
    dict for {key slack} [electrical] {
        if {![dict exists $::closed_electrical $key] || $slack < [dict get $::closed_electrical $key] - 0.005} {
            lappend failures [list electrical {*}$key $slack]
        }
    }
    return $failures
}

# Swap cells to another Vt of the same cell
proc swap {insts vt} {
    foreach inst $insts {
        replace_cell $inst [regsub {_(SL|L|R)$} [get_property $inst ref_name] _$vt]
    }
}

# Find the cells around an electrical violator
# A slew or load comes from the net's driver, its loads' pin capacitance
# and the slew into the driver, so the net, its driver and the drivers one
# stage up are searched.
proc around {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return {}
    }
    set found [list [$pin instance]]
    set net [$pin net]
    if {$net eq "NULL"} {
        return $found
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set member [$pins next]
        if {[$member is_top_level_port]} {
            continue
        }
        set inst [$member instance]
        lappend found $inst
        if {![$member is_driver]} {
            continue
        }
        set inputs [$inst pin_iterator]
        while {[$inputs has_next]} {
            set input [$inputs next]
            if {[sta::pin_direction $input] ne "input" || [$input net] eq "NULL"} {
                continue
            }
            set upstream [[$input net] pin_iterator]
            while {[$upstream has_next]} {
                set other [$upstream next]
                if {![$other is_top_level_port] && [$other is_driver]} {
                    lappend found [$other instance]
                }
            }
            $upstream finish
        }
        $inputs finish
    }
    $pins finish
    return $found
}

# Find the members on the nets of the short paths' cells
# A member off a path still moves it when one of its pins loads a net of
# one of the path's cells: an RVT input has another capacitance, and the
# timer gives a cell's output the worst slew of all its input arcs, so a
# slower edge on a side input reaches the path too. A flop's clock pin
# loads its leaf of the tree, so flops on the leaf of a path's capture or
# launch flop move its clock. In route run 4 a batch of cells with 407 ps
# or more of slack moved the worst path by 0.7 ps, with no member on the
# path's own nets. The 50 worst paths under the floor are searched.
proc side_loads {kind corner floor kept} {
    set found {}
    set type [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $type -scenes $corner -group_path_count 50 \
                  -endpoint_path_count 1 -slack_max $floor]
    set nets {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                if {[$pin net] ne "NULL"} {
                    dict set nets [$pin net] 1
                }
                continue
            }
            set cell_pins [[$pin instance] pin_iterator]
            while {[$cell_pins has_next]} {
                set net [[$cell_pins next] net]
                if {$net ne "NULL" && $net ne ""} {
                    dict set nets $net 1
                }
            }
            $cell_pins finish
        }
    }
    foreach net [dict keys $nets] {
        set members [$net pin_iterator]
        while {[$members has_next]} {
            set member [$members next]
            if {[$member is_top_level_port]} {
                continue
            }
            set inst [$member instance]
            if {[dict exists $kept $inst]} {
                dict set found $inst 1
            }
        }
        $members finish
    }
    progress "$kind at $corner: [llength $ends] paths under $floor ps, [dict size $nets] nets of their cells,\
        [dict size $found] members on them"
    return [dict keys $found]
}

# Swap a batch to RVT and undo the members that break a limit
# Members next to an electrical violator are undone at once. Where setup
# or hold is short, the members on the short paths are ranked by their
# slack before the swap, and the tighter half is undone in each round.
# Where no member lies on a short path, the members on its nets are undone.
proc try_batch {members} {
    swap $members R
    set kept {}
    foreach inst $members {
        dict set kept $inst 1
    }
    set undone {}
    for {set round 1} {1} {incr round} {
        set failures [judge]
        if {![llength $failures]} {
            return [list [dict keys $kept] $undone $round 0]
        }
        set culprits {}
        set short {}
        foreach failure $failures {
            lassign $failure kind corner
            if {$kind eq "electrical"} {
                foreach inst [around [lindex $failure 3]] {
                    if {[dict exists $kept $inst]} {
                        dict set culprits $inst 1
                    }
                }
            } else {
                dict lappend short $kind $corner
            }
        }
        foreach kind [dict keys $short] {
            set property [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]
            set floor [tcl::mathfunc::min {*}[lmap corner $::corners {set ::required($kind,$corner)}]]
            set ranked {}
            foreach inst [dict keys $kept] {
                if {[cell_slack $inst $property] < $floor} {
                    lappend ranked [list $inst [dict get $::closed_slack $inst]]
                }
            }
            set ranked [lsort -real -index 1 $ranked]
            set count [expr {[llength $ranked] <= 8 ? [llength $ranked] : ([llength $ranked] + 1) / 2}]
            foreach entry [lrange $ranked 0 $count-1] {
                dict set culprits [lindex $entry 0] 1
            }
            if {![llength $ranked]} {
                foreach corner [dict get $short $kind] {
                    foreach inst [side_loads $kind $corner $::required($kind,$corner) $kept] {
                        dict set culprits $inst 1
                    }
                }
            }
        }
        if {![dict size $culprits] || $round >= 12} {
            progress "round $round found no member to undo for [lindex $failures 0], undoing the batch"
            swap [dict keys $kept] L
            return [list {} $members $round 1]
        }
        progress "round $round: [llength $failures] failures, first [lindex $failures 0], undoing [dict size $culprits]"
        swap [dict keys $culprits] L
        foreach inst [dict keys $culprits] {
            dict unset kept $inst
            lappend undone $inst
        }
    }
}

# Run batches over a queue of candidates, largest slack first
# The batch doubles when under 2% of it had to be undone and halves when
# over 10% had to. A batch undone whole, because no member lay on the short
# path (the swaps moved it through the pin loads of the members' neighbours),
# goes back to the head of the queue and is tried again in halves, down to
# the smallest batch: route run 4 lost its 8,000 cells with the most slack
# that way. The pass ends after the first batch of the smallest size: the
# cells left then lie on paths whose slack the earlier batches have used.
# In route run 5 the batches had halved to 62 cells after 1,587 s, moving
# 24 to 72 cells each, some 0.1% of the cells for 50 s of timing, with
# 6,900 candidates left. The earlier rule went on while a batch of the
# smallest size kept half of its cells; the candidates left come to 138
# such batches, nearly two hours at that pace.
proc recover {queue size} {
    set rejected {}
    set moved 0
    while {[llength $queue]} {
        set members {}
        while {[llength $members] < $size && [llength $queue]} {
            set inst [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[cell_slack $inst slack_max] >= $::required(setup,ss)} {
                lappend members $inst
            } else {
                lappend rejected $inst
            }
        }
        if {![llength $members]} {
            continue
        }
        set lowest [dict get $::closed_slack [lindex $members end]]
        lassign [try_batch $members] kept undone rounds whole
        if {$whole && [llength $members] > $::smallest_batch} {
            set size [expr {max($::smallest_batch, [llength $members] / 2)}]
            set queue [concat $members $queue]
            progress [format "batch of %d down to %.1f ps undone whole in %d rounds, trying it again in batches of %d" \
                [llength $members] $lowest $rounds $size]
            continue
        }
        incr moved [llength $kept]
        set rejected [concat $rejected $undone]
        progress [format "batch of %d down to %.1f ps, %d moved, %d undone in %d rounds, %d left, setup at SS %.1f ps" \
            [llength $members] $lowest [llength $kept] [llength $undone] $rounds [llength $queue] \
            [sta::time_sta_ui [sta::worst_slack_scene ss max]]]
        if {[llength $members] <= $::smallest_batch} {
            progress "stopping with [llength $queue] candidates untried"
            return [list $moved [concat $rejected $queue]]
        }
        set share [expr {double([llength $undone]) / [llength $members]}]
        if {$share > 0.1} {
            set size [expr {max($::smallest_batch, $size / 2)}]
        } elseif {$share < 0.02} {
            set size [expr {min($::largest_batch, $size * 2)}]
        }
    }
    return [list $moved $rejected]
}

# Record the closed database's timing
set closed_electrical [electrical]
foreach corner $corners {
    set closed(setup,$corner) [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set closed(hold,$corner) [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    set required(setup,$corner) [expr {min($closed(setup,$corner), $setup_margin)}]
    set required(hold,$corner) [expr {min($closed(hold,$corner), $hold_margin)}]
    progress [format "closed database at %s: setup %.1f ps, hold %.1f ps" $corner $closed(setup,$corner) $closed(hold,$corner)]
}
progress "closed database: [dict size $closed_electrical] slew, capacitance or fanout violators over all corners"
dict for {key slack} $closed_electrical {
    progress "  [join $key { }] $slack"
}

# Keep the clock tree and the clock gates as they are
# A Vt swap in the tree moves insertion delay and skew, which the hold
# repair and the port budgets were closed against. Flops, hold buffers and
# repair buffers are data cells and are candidates like the logic.
set original {}
set candidates {}
foreach inst [dict get $groups cell] {
    set master [get_property $inst ref_name]
    dict set original $inst $master
    if {![dict exists $clock_cells $inst] && [vt_of $master] eq "L"} {
        lappend candidates $inst
    }
}
progress "[llength $candidates] LVT candidates of [llength [dict get $groups cell]] cells,\
    [dict size $clock_cells] clock-tree cells kept"

# Move the tie cells to RVT
# Their outputs never switch, so no path is timed through them.
set ties {}
foreach inst [dict get $groups tie] {
    set master [get_property $inst ref_name]
    dict set original $inst $master
    if {[vt_of $master] eq "L"} {
        lappend ties $inst
    }
}
swap $ties R
progress "moved [llength $ties] tie cells to RVT"

# Rank the candidates by setup slack
set closed_slack {}
foreach inst $candidates {
    dict set closed_slack $inst [cell_slack $inst slack_max]
}
set queue [lsort -real -decreasing -stride 2 -index 1 $closed_slack]
set queue [lmap {inst slack} $queue {set inst}]
progress "ranked the candidates by setup slack at SS"

# Move the candidates to RVT
lassign [recover $queue $largest_batch] moved rejected
progress "moved $moved cells, [llength $rejected] stay LVT"

# Give the drivers of slew violators SLVT where that clears them
# The closed database carries slew violators from its last hold repair.
# A faster driver sharpens the edge, and the one SLVT cell costs far less
# leakage than the recovery saves.
set slow_pins {}
foreach key [dict keys $closed_electrical] {
    lassign $key kind corner name
    if {$kind eq "slew"} {
        dict set slow_pins $name 1
    }
}
set repaired {}
foreach name [dict keys $slow_pins] {
    set driver ""
    set pins [[[sta::find_pin $name] net] pin_iterator]
    while {[$pins has_next]} {
        set member [$pins next]
        if {[$member is_driver] && ![$member is_top_level_port]} {
            set driver [$member instance]
        }
    }
    $pins finish
    if {$driver eq "" || [dict exists $clock_cells $driver] || ![dict exists $original $driver]} {
        continue
    }
    set before [get_property $driver ref_name]
    swap [list $driver] SL
    set failures [judge]
    set remaining [llength [lmap key [dict keys [electrical]] {
        if {[lindex $key 2] ne $name} continue
        set key
    }]]
    if {!$remaining && ![llength $failures]} {
        dict set repaired $driver 1
        progress "slew at $name cleared by [get_full_name $driver] from $before to [get_property $driver ref_name]"
    } else {
        replace_cell $driver $before
        progress "slew at $name not cleared by SLVT on [get_full_name $driver], kept $before"
    }
}

# Report the result, timed from scratch
sta::arrivals_invalid
set mix {L 0 R 0 SL 0}
foreach inst [dict get $groups cell] {
    dict incr mix [vt_of [get_property $inst ref_name]]
}
set total [llength [dict get $groups cell]]
progress [format "Vt mix of %d cells: LVT %d (%.2f%%), RVT %d (%.2f%%), SLVT %d (%.2f%%)" $total \
    [dict get $mix L] [expr {100.0 * [dict get $mix L] / $total}] \
    [dict get $mix R] [expr {100.0 * [dict get $mix R] / $total}] \
    [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $total}]]
foreach corner $corners {
    progress [format "%s: setup %.1f ps (closed %.1f), hold %.1f ps (closed %.1f)" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] $closed(setup,$corner) \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]] $closed(hold,$corner)]
}
set left [electrical]
progress "[dict size $left] slew, capacitance or fanout violators over all corners, [dict size $closed_electrical] before"
dict for {key slack} $left {
    progress "  [join $key { }] $slack"
}
set failures [judge]
if {[llength $failures]} {
    error "the result breaks a limit: [join $failures {; }]"
}

# Write the swaps and the timing reports
set reports $eco_dir/reports
file mkdir $reports
set file [open $reports/eco_swaps.tsv w]
puts $file "instance\tclosed\trecovered"
foreach inst [concat [dict get $groups cell] [dict get $groups tie]] {
    set master [get_property $inst ref_name]
    if {$master ne [dict get $original $inst]} {
        puts $file "[get_full_name $inst]\t[dict get $original $inst]\t$master"
    }
}
close $file
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.txt
set file [open $reports/eco_electrical.txt w]
foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -max_count 5 -no_line_splits
    puts $file "Corner $corner\n[sta::redirect_string_end]"
}
close $file

# Write the netlist and the database
# The parasitics don't change with a Vt swap, since every wire, pin and
# place stays, so the closed database's SPEF serves the result.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v
write_db $eco_dir/6_final.odb
progress "wrote $eco_dir/6_final.v and 6_final.odb, moved $moved cells to RVT and [dict size $repaired] to SLVT"
