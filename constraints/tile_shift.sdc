source /opt/signoff/sdc.tcl

# clock
# In shift the tile's group clock is the tester's shift clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# every port at the default budget of 40% of the shift period
set_input_delay {*}$outside -max [expr {0.4 * 10000}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.4 * 10000}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# The tester changes scan_en only while every shift clock is held low, for at least one shift period before and
# after the edge, so it gets two shift cycles for setup and keeps its hold at the launching edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# straps
# The cluster ties edge_west and edge_east to constants, so they never switch in any mode. Their paths get two cycles
# rather than none, so that every input keeps a bound. A testbench assertion checks that every tile's straps hold one
# value through each run.
set_multicycle_path 2 -setup -from [get_ports {edge_west edge_east}]
set_multicycle_path 1 -hold -from [get_ports {edge_west edge_east}]
