# clocks, both from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name panel_clk -source [get_ports core_clk] \
    -divide_by 1 -invert [get_ports panel_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# test_mode high takes every asynchronous reset from the rst_n pad, scan_en
# high selects the scan input of every scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while it shifts: test mode takes every
# asynchronous reset straight from the pad, and the chains are loaded and
# unloaded only with the resets released. It asserts and releases rst_n with
# the clocks stopped, so no clock edge relates rst_n to a register here.
set_case_analysis 1 [get_ports rst_n]

# board
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 6.0 [get_ports {panel_data[*] panel_clk panel_start panel_xfer}]
set_load 10.0 [get_ports {led_en[*] irq spi_miso}]

# tester inputs, host_code[0] and the host bus controls feed the host_clk chain
set host_inputs [get_ports {host_code[0] host_motion host_valid host_field_start}]
set core_inputs [get_ports {host_code[7:1] spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock host_clk -max 20.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_input_delay -clock core_clk -max 20.0 $core_inputs
set_input_delay -clock core_clk -min 2.0 $core_inputs

# tester outputs, panel_data[0] ends the host_clk chain
set host_outputs [get_ports {panel_data[0]}]
set core_outputs [get_ports {panel_data[31:1] panel_start panel_xfer led_en[*] irq spi_miso}]
set_output_delay -clock host_clk -max 10.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs
set_output_delay -clock core_clk -max 10.0 $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# host and core crossings
# No chain crosses between host_clk and core_clk, and the functional crossings
# between the two domains' registers keep the bound and the missing hold check
# that they have in func. The tester drives both clocks from one edge, so a
# tester input timed on one clock into a register of the other, such as
# host_code[7:1] into the host bus registers, is an ordinary path of the
# 40 ns shift cycle and keeps its setup and hold checks.
set host_registers [all_registers -clock host_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 11.111 -ignore_clock_latency -from $host_registers -to [get_clocks core_clk]
set_false_path -hold -from $host_registers -to [get_clocks core_clk]
set_max_delay 11.111 -ignore_clock_latency -from $core_registers -to [get_clocks host_clk]
set_false_path -hold -from $core_registers -to [get_clocks host_clk]
