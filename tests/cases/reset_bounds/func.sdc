set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# stream ports
set_input_delay -clock clk -max 530 [get_ports s0_axis_tvalid]
set_input_delay -clock clk -min 0 [get_ports s0_axis_tvalid]
set_output_delay -clock clk -max 530 [get_ports m0_axis_tvalid]
set_output_delay -clock clk -min 0 [get_ports m0_axis_tvalid]

# resets
# Bounded from the pin alone, as release 2.1's functional constraints are: the bound also covers the path through
# the synchronizer's clear arc to m0_axis_tvalid.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
