# Upolu-BRX timing after the clock slew mend

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/6_final.odb
source flow/libraries.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/upolu_brx.func.sdc

# Time the final database in functional mode
# A faster clock buffer moves its sinks' clock a few picoseconds earlier,
# so any miss that it makes stops the flow here.
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/6_1_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/6_1_hold_paths.txt
set setup [sta::time_sta_ui [sta::worst_slack_scene ss max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene ff min]]
puts [format "Final timing: worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {$setup < 0 || $hold < 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    error "Final timing: the final database misses timing or an electrical limit"
}
