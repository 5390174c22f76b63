# Upolu-BRX flow checks

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set failures 0

read_db $build/3_2_scan.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# Read the mode's constraints and check every endpoint
# OpenSTA only warns of a name that matches nothing or of an unconstrained
# endpoint, so any warning captured here fails the check.
sta::redirect_string_begin
read_sdc constraints/upolu_brx.$mode.sdc
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
if {[regexp -nocase {warning|error} $report]} {
    puts "Checks: FAIL the $mode constraints match nothing somewhere or leave paths unconstrained"
    incr failures
} else {
    puts "Checks: pass the $mode constraints match and constrain every endpoint"
}

# Check each macro: fixed, inside the core and apart from the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED}
        && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            set legal 0
        }
    }
    if {!$legal} {
        puts "Checks: FAIL macro [$inst getName] is not fixed inside the core apart from the others"
        incr failures
    }
}
puts "Checks: [llength $macros] macros checked"

# Check that every supply pin is on its net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    puts "Checks: FAIL $loose supply pins are on no net"
    incr failures
} else {
    puts "Checks: pass every supply pin is on its net"
}

# Check that the grid reaches the macros, taps and supply pins
# The cells are not yet on their rows, so only fixed instances are judged.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "Checks: FAIL $net: $message"
        incr failures
    } else {
        puts "Checks: pass $net reaches every fixed instance"
    }
}

if {$failures} {
    error "Checks: $failures failed in $mode mode"
}
puts "Checks: all passed in $mode mode"
