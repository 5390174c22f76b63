# Upolu-BRX density by thirds

# Add up cell area and row area in each third of the core, west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set third [expr {[$core dx] / 3.0}]
set cells {0.0 0.0 0.0}
set rows {0.0 0.0 0.0}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set index [expr {min(2, int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $third))}]
    lset cells $index [expr {[lindex $cells $index] + double([$box getDX]) * [$box getDY]}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set index 0} {$index < 3} {incr index} {
        set west [expr {[$core xMin] + $index * $third}]
        set overlap [expr {min([$box xMax], $west + $third) - max([$box xMin], $west)}]
        if {$overlap > 0} {
            lset rows $index [expr {[lindex $rows $index] + $overlap * [$box dy]}]
        }
    }
}
foreach name {west middle east} cell $cells row $rows {
    puts [format "Density: %s third %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" \
        $name [expr {100.0 * $cell / $row}] [expr {$cell / $dbu / $dbu}] [expr {$row / $dbu / $dbu}]]
}
