# Upolu-BRX scan shift mode

source /opt/signoff/sdc.tcl

# Propagate clocks once the tree is built, so that this file can be sourced
# again after clock tree synthesis with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clocks, 100 MHz on both
# Chains 0 to 7 shift on clk and chain 8 on reg_clk. No chain mixes them, so
# the two stay asynchronous as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays are widened by 10%
# each way instead of the 5% that the cells get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Hold every scan flop's SE pin high, because every flop takes its scan input
# while shifting. The clock gates' SE pins are held low instead of high,
# because OpenSTA passes no clock through a gate whose SE is held high and
# would leave every gated flop unclocked. The gate's clock arc is the same
# either way, so the gated flops are timed as they shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]

# Drivers and loads
# Every input is driven by a BUFx4 in the neighbouring block, and every
# output sees a flop input there and about 20 um of wire, about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan ports
# The tester reaches the chains through the chip's pads and test routing.
# Give that 4 ns of the 10 ns shift period each way, which leaves 6 ns for
# the wire from the south pins to the chain ends and its hold buffers.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en comes through the same test routing and is held for the whole
# shift, so it takes the scan inputs' budget. Every SE pin that it reaches is
# held above, so the delay gives the port its clock and times no path.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# Functional ports
# They keep their functional budgets, so that no path from or to them is
# left untimed while shifting.
set outside [at_mean_arrival clk]
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$outside -max 380 $adc_inputs
set_input_delay {*}$outside -min 0 $adc_inputs
set burst_inputs [get_ports {burst_start burst_end burst_preamble[*]}]
set_input_delay {*}$outside -max 470 $burst_inputs
set_input_delay {*}$outside -min 0 $burst_inputs
set soft_outputs [get_ports {soft_valid soft_first soft_last soft_data[*]}]
set_output_delay {*}$outside -max 470 $soft_outputs
set_output_delay {*}$outside -min 0 $soft_outputs

set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 1800 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 1800 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Asynchronous resets
# rst_n and reg_rst_n come without a clock and enter two-flop reset
# synchronizers. Give each an arrival at its clock's edge so that the path
# is timed, keep the functional bound on each wire and drop the hold check,
# which an asynchronous input does not have.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# The request level crosses into clk through a two-flop synchronizer, while
# the address, data and write flag, loaded on the same reg_clk edge, are
# held. The clk side copies them when the synchronized level starts an
# access, two clk edges after the first stage samples the request at the
# earliest. The acknowledge and ready levels cross back through a
# synchronizer, and the read data is held from the clk edge before the
# acknowledge level rises. Bound every path between the clocks to one clk
# period, half the time that a held word has, and drop the hold checks,
# which have no meaning between asynchronous clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
