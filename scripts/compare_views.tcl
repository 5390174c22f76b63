# Upolu-BRX port timing, block or model

set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set role $::env(COMPARE_ROLE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set reports $::env(COMPARE_REPORTS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
source flow/views_corner.tcl

# Read the block or the model in its wrapper
if {$role eq "block"} {
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $views/upolu_brx.v
    link_design upolu_brx
    read_spef $views/upolu_brx.spef
    set ::clock_tree_built 1
    read_sdc constraints/upolu_brx.$mode.sdc
} else {
    read_lef $views/upolu_brx.lef
    read_liberty -max $views/upolu_brx_${corner}_late.lib
    read_liberty -min $views/upolu_brx_${corner}_early.lib
    read_verilog $::env(COMPARE_WRAPPER)
    link_design compare_wrapper
    read_sdc $::env(COMPARE_SDC)

    # Keep the chip's derates off the model
    # Its arcs hold the block's own on-chip variation already.
    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}

# Report each port's worst path both ways
set file [open $reports w]
close $file
foreach {port direction} $::env(COMPARE_PORTS) {
    foreach path_delay {max min} {
        set file [open $reports a]
        puts $file "== $port $path_delay"
        close $file
        if {$direction eq "input"} {
            report_checks -from [get_ports $port] -path_delay $path_delay -format full -digits 5 >> $reports
        } else {
            report_checks -to [get_ports $port] -path_delay $path_delay -format full -digits 5 >> $reports
        }
    }
}
puts "Compare: $role in $mode mode at $corner, [expr {[llength $::env(COMPARE_PORTS)] / 2}] ports reported in $reports"
