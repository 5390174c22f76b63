# Upolu-BRX timing model

set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set name upolu_brx_$corner

read_db $::env(VIEWS_ODB)

# Load one corner
# With both corners in one session, the fast model would take the slow
# corner's clock-to-output, which hides hold misses at the chip level.
source flow/views_corner.tcl
read_spef -corner $corner $::env(VIEWS_SPEF)

# Read the mode's constraints without the port drivers
# write_timing_model adds the clock port's driver delay to every arc, about
# 25 ps at SS, so the model is written from a copy without set_driving_cell.
# The model is written in functional mode and serves shift mode too. A
# shift-mode session only times the checks again, since the scan flops'
# setup and hold at SI differ by a fraction of a femtosecond with SE held
# at 1, and flow/views_liberty.py keeps the worse of the two.
set sdc constraints/upolu_brx.$mode.sdc
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set drivers {}
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    } elseif {[string match {*\\} [string trimright $line]]} {
        error "Views: a set_driving_cell in $sdc goes on over several lines"
    } else {
        lappend drivers $line
    }
}
if {[string match *set_driving_cell* [join $kept \n]]} {
    error "Views: $sdc has a set_driving_cell that is not a command line of its own"
}
set model_sdc $views/work/$name.$mode.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
puts "Views: $model_sdc leaves out [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
set ::clock_tree_built 1
read_sdc $model_sdc

# Report the clock insertion that the model folds into its arcs
foreach clock {clk reg_clk} {
    puts [format "Views: %s at %s, mean clock arrival at the registers %.1f ps" \
        $clock $corner [mean_clock_arrival $clock $corner]]
}
report_clock_latency -digits 1

# Write the model in functional mode
set written $views/work/$name.written.lib
if {$mode eq "func"} {
    write_timing_model -scene $corner -library_name $name -cell_name upolu_brx $written.tmp

    # Drop the supply pins
    # The database's supply ports come out as plain input pins. The netlist view
    # has no supply ports, and the kit's SRAM Liberty leaves them out as well.
    set file [open $written.tmp]
    set text [read $file]
    close $file
    set dropped [regsub -all {\n    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : 0\.0000;\n    \}} $text {} text]
    if {$dropped != 2} {
        error "Views: found $dropped of the two supply pins in $written.tmp"
    }
    set file [open $written w]
    puts -nonewline $file $text
    close $file
    file delete $written.tmp
    puts "Views: wrote $written"
} else {
    set file [open $written]
    set text [read $file]
    close $file
    puts "Views: read $written for its pin capacitances"
}

# Time the ports as sign-off does
# write_timing_model sets the derates aside and keeps one clock-to-output,
# the late one. The block is therefore timed again here with its derates and
# with the port drivers back in place, and flow/views_liberty.py puts the
# figures into an early and a late library.
foreach line $drivers {
    eval $line
}

# Read the pin capacitances of the written model
set pin_caps [dict create]
foreach {-> port cap} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\n      direction : \w+;\n(?:      clock : true;\n)?      capacitance : ([0-9.]+);} $text] {
    dict set pin_caps $port $cap
}
proc ps {time} {
    return [format %.5f [sta::time_sta_ui $time]]
}

# Find the checks from every input
# They are taken at the block's own input delays, which the arrivals at the
# pins found further down take out again.
set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [dict values $clock_ports]} {
        lappend data_inputs $port
    }
}
set start [clock seconds]
set ends {}
foreach port $data_inputs {
    foreach path_delay {max min} {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay $path_delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set clock [$end target_clk]
                if {$clock eq "NULL"} {
                    error "Views: a $path_delay path from [get_full_name $port] ends without a clock"
                }
                lappend ends [list [get_full_name $port] [get_name $clock] $path_delay $rf \
                    [ps [$end data_arrival_time]] [ps [$end target_clk_delay]] [ps [$end margin]]]
            }
        }
    }
}
puts "Views: [llength $ends] checks from [llength $data_inputs] inputs at $corner, [expr {[clock seconds] - $start}] s"

# Find the clock-to-output at each load of the model's tables
# The load that the constraints put on each output is timed too, and
# flow/views_liberty.py adds it to the tables, so that the model holds the
# block's own figure at that load. OpenSTA times a load set after the
# parasitics wrongly until they are read again, so the SPEF is read again
# for every load.
set arrivals {}
if {$mode eq "func"} {
    set loads [regexp -all -inline {[0-9]+\.[0-9]+} [join [regexp -all -inline {index_1\("[^"]*"\)} $text]]]
    foreach port [all_outputs] {
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        lappend loads [format %.5f [sta::capacitance_sta_ui $load]]
    }
    set loads [lsort -real -unique $loads]
    foreach load $loads {
        set start [clock seconds]
        set_load $load [all_outputs]
        read_spef -corner $corner $::env(VIEWS_SPEF)
        foreach port [all_outputs] {
            foreach path_delay {max min} {
                foreach rf {rise fall} {
                    set end [lindex [find_timing_paths -${rf}_to $port -path_delay $path_delay] 0]
                    if {$end eq ""} {
                        continue
                    }
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^} [[$end path] tag] -> clock]} {
                        error "Views: the $path_delay path to [get_full_name $port] is not launched by a rising clock edge"
                    }
                    lappend arrivals [list [get_full_name $port] $clock $load $path_delay $rf \
                        [ps [$end data_arrival_time]] [get_property $port slew_${path_delay}_${rf}]]
                }
            }
        }
        puts "Views: outputs timed at $load fF, [expr {[clock seconds] - $start}] s"
    }
}

# Find the arrival at each input pin as a chip would time it
# The chip times its driver into the model's pin capacitance alone, so each
# input net is made a lumped load of that capacitance, and what the block's
# own wires add beyond it stays in the model. The data inputs go first,
# because their input delays count from clock arrivals that a lumped clock
# net would move. OpenSTA updates the arrivals only when a slack is asked
# for, so one is asked for before they are read.
set pin_arrivals [dict create]
foreach group [list [lmap port $data_inputs {get_full_name $port}] [dict values $clock_ports]] {
    foreach port_name $group {
        set load_pins [get_pins -quiet -of_objects [get_nets -quiet $port_name]]
        if {[llength $load_pins] == 0} {
            continue
        }
        sta::set_pi_model $port_name [dict get $pin_caps $port_name] 0 0
        foreach pin $load_pins {
            sta::set_elmore $port_name [get_full_name $pin] 0
        }
    }
    sta::worst_slack_scene $corner max
    sta::worst_slack_scene $corner min
    foreach port_name $group {
        set pin [lindex [get_pins -quiet -of_objects [get_nets -quiet $port_name]] 0]
        if {$pin eq ""} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach path_delay {max min} {
            foreach rf {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $rf $path_delay]
                if {$path ne "NULL"} {
                    dict set pin_arrivals $port_name $path_delay $rf [ps [$path arrival]]
                }
            }
        }
    }
}

# Write the port timing
# Setup counts the data late against the capturing clock early, hold the
# other way round, and the clock-to-output from the clock pin, all from the
# arrivals at the pins.
set ports_file $views/work/$name.ports.tsv
if {$mode ne "func"} {
    set ports_file $views/work/$name.$mode.ports.tsv
}
set file [open $ports_file w]
foreach entry $ends {
    lassign $entry port clock path_delay rf data latency check
    set clock_port [dict get $clock_ports $clock]
    set data [expr {$data - [dict get $pin_arrivals $port $path_delay $rf]}]
    if {$path_delay eq "max"} {
        set latency [expr {$latency - [dict get $pin_arrivals $clock_port min rise]}]
        puts $file [format "check\t%s\t%s\tsetup\t%s\t%.5f" $port $clock_port $rf [expr {$data - $latency + $check}]]
    } else {
        set latency [expr {$latency - [dict get $pin_arrivals $clock_port max rise]}]
        puts $file [format "check\t%s\t%s\thold\t%s\t%.5f" $port $clock_port $rf [expr {$latency - $data + $check}]]
    }
}
foreach entry $arrivals {
    lassign $entry port clock load path_delay rf arrival slew
    set clock_port [dict get $clock_ports $clock]
    set edge [expr {$path_delay eq "max" ? "late" : "early"}]
    set delay [expr {$arrival - [dict get $pin_arrivals $clock_port $path_delay rise]}]
    puts $file [format "output\t%s\t%s\t%s\t%s\t%s\t%.5f\t%.5f" $port $clock_port $edge $rf $load $delay $slew]
}
close $file
puts "Views: wrote $ports_file"
