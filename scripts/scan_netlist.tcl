# Upolu-BRX scan netlist

# Read the database
foreach name {SCAN_ODB SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "Scan netlist: FAIL $name is not set"
        exit 1
    }
}
set database $::env(SCAN_ODB)
if {![file readable $database]} {
    puts "Scan netlist: FAIL cannot read $database"
    exit 1
}
read_db $database

# Leave out taps, fill and decaps
set physical {}
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
        incr dropped
        if {[$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
}
puts "Scan netlist: leaving out $dropped instances of [lsort $physical]"

# Write the netlist
set netlist $::env(SCAN_NETLIST)
file mkdir [file dirname $netlist]
if {[llength $physical] > 0} {
    write_verilog -remove_cells $physical $netlist.tmp
} else {
    write_verilog $netlist.tmp
}
file rename -force $netlist.tmp $netlist
puts "Scan netlist: wrote $netlist from $database"
