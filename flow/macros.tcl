# Upolu-BRX SRAM placement

set sram_width 8.36
set sram_height 33.6
set channel 14.0
set halo 2.0

# Find the SRAMs and their column and bank
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {column\D*?(\d+)} [$inst getName] -> column] || ![regexp {bank\D*?(\d+)} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] names no column and bank"
    }
    dict set srams $column $bank [$inst getName]
}
if {[dict size $srams] != 3} {
    error "expected three SRAM columns, found [dict keys $srams]"
}

# Find the lane centres from the north pin pitch
# The north pins stand at a whole number of M5 tracks over the die, centred,
# with lane i at slots 12i to 12i+11 and the 15 control pins between lanes
# 11 and 12. pins.py places them by the same rule.
set track 0.048
set north_pins [llength [get_ports {adc_valid adc_data[*] burst_* soft_* clk rst_n}]]
set pin_pitch [expr {floor(($die_width - 2 * $margin) / $north_pins / $track) * $track}]
set middle_slot [expr {($north_pins - 1) / 2.0}]

# Centre pair j under lanes 8j to 8j+7
# Positions are counted in whole sites from the core's west edge. The outer
# pairs move inwards until 14 um remain to the core edge, and a pair closer
# than 14 um to its neighbour moves apart from it.
set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set east_offset [expr {ceil(($sram_width + $channel) / $site_width) * $site_width}]
set pair_width [expr {$east_offset + $sram_width}]
set step [expr {int(ceil(($pair_width + $channel) / $site_width))}]
set sites {}
foreach column {0 1 2} {
    set slot 0.0
    for {set lane [expr {8 * $column}]} {$lane < 8 * $column + 8} {incr lane} {
        set first [expr {$lane < 12 ? 12 * $lane : 12 * $lane + 15}]
        set slot [expr {$slot + ($first + 5.5) / 8.0}]
    }
    set centre [expr {$die_width / 2 + ($slot - $middle_slot) * $pin_pitch}]
    puts [format "Macros: lanes %d-%d centre at %.3f um" [expr {8 * $column}] [expr {8 * $column + 7}] $centre]
    lappend sites [expr {round(($centre - $pair_width / 2 - $core_x0) / $site_width)}]
}
set low [expr {int(ceil($channel / $site_width))}]
foreach column {0 1 2} {
    lset sites $column [expr {max([lindex $sites $column], $low)}]
    set low [expr {[lindex $sites $column] + $step}]
}
set high [expr {int(floor(($core_x1 - $channel - $pair_width - $core_x0) / $site_width))}]
foreach column {2 1 0} {
    lset sites $column [expr {min([lindex $sites $column], $high)}]
    set high [expr {[lindex $sites $column] - $step}]
}
if {[lindex $sites 0] * $site_width < $channel} {
    error "three SRAM pairs with 14 um gaps do not fit in a core of $core_width um"
}

# Place each pair on the core's south edge
# Bank 0 is mirrored so that both pin edges face the channel.
foreach column {0 1 2} {
    set west [expr {$core_x0 + [lindex $sites $column] * $site_width}]
    set east [expr {$west + $east_offset}]
    set bank0 [dict get $srams $column 0]
    set bank1 [dict get $srams $column 1]
    puts [format "Macros: pair %d %s MY at %.3f, channel %.3f um, %s R0 at %.3f, centre %.3f" \
        $column $bank0 $west [expr {$east_offset - $sram_width}] $bank1 $east \
        [expr {$west + $pair_width / 2}]]
    place_macro -macro_name $bank0 -location [list $west $margin] -orientation MY
    place_macro -macro_name $bank1 -location [list $east $margin] -orientation R0
}
