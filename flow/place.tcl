# Upolu-BRX placement

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/3_2_scan.odb
source flow/libraries.tcl
read_sdc constraints/upolu_brx.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Free scan_en while repairing
# The functional mode holds scan_en at 0, which would leave its fanout of
# several thousand pins unbuffered and the shift paths out of repair.
unset_case_analysis [get_ports scan_en]

# Give each tied pin a tie cell of its own
# Synthesis leaves one TIEHI for the 384 SRAM write-mask pins and one TIELO
# for every constant bit.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup
# Sizing, buffering and Vt swaps, SLVT among them, on the paths that still
# miss after the move to LVT.
repair_timing -setup -repair_tns 100 -max_passes 200

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing in functional mode at the slow corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_paths.txt
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/3_place_setup_ends.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
puts [format "Place: worst setup slack at SS %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
puts [format "Place: worst hold slack at FF %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene ff min]]]
report_design_area

# Report the density of each third of the die
source flow/density.tcl

write_db $build/3_place.odb
