# clocks
# scripts/check_duty_cycle.tcl sets core_clk_duty to time the panel bus at the
# 45% and 55% high times that the pad may see
set core_period 11.111
if {![info exists core_clk_duty]} {
    set core_clk_duty 0.5
}
create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period * $core_clk_duty}]] [get_ports core_clk]

# the panel samples on the rising edge of the forwarded clock, which is
# core_clk inverted by the clock inverter beside the panel pads
create_generated_clock -name panel_clk -source [get_ports core_clk] \
    -divide_by 1 -invert [get_ports panel_clk]

create_clock -name host_clk -period 37.037 [get_ports host_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low selects the synchronized resets, scan_en low the functional
# data inputs of every scan flop
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 6.0 [get_ports {panel_data[*] panel_clk panel_start panel_xfer}]
set_load 10.0 [get_ports {led_en[*] irq spi_miso}]

# host bus, valid 8 ns before and 4 ns after host_clk rising at the pads
set host_inputs [get_ports {host_code[*] host_motion host_valid host_field_start}]
set_input_delay -clock host_clk -max 29.037 $host_inputs
set_input_delay -clock host_clk -min 4.0 $host_inputs

# panel bus, 3.0 ns setup and 1.5 ns hold at the panel pins on panel_clk rising
set panel_outputs [get_ports {panel_data[*] panel_start panel_xfer}]
set_output_delay -clock panel_clk -max 3.0 $panel_outputs
set_output_delay -clock panel_clk -min -1.5 $panel_outputs

# resynchronized outputs, valid within 12 ns of the core_clk pad
set slow_outputs [get_ports {led_en[*] irq spi_miso}]
set_output_delay -clock core_clk -max -0.889 $slow_outputs
set_output_delay -clock core_clk -min 0.0 $slow_outputs

# asynchronous inputs
# The SPI pins enter two-flop synchronizers on core_clk, and rst_n reaches the
# reset synchronizers of both domains, so no clock edge relates them to a
# register. The zero input delay only gives the paths a start. The bound keeps
# each path within one core_clk period, and a hold check has no meaning.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk 0.0 $async_inputs
set_max_delay 11.111 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# host and core crossings
# host_clk and core_clk have no phase relation. The FIFO's Gray pointers, the
# overflow toggle, the host running level and the receiver reset handshake pass
# through two-flop synchronizers, and a FIFO word is read only after the write
# pointer has crossed. rst_n, timed from core_clk, reaches the host reset
# synchronizer under the core to host bound as well. Each path is bounded to
# one core_clk period and has no hold check.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
