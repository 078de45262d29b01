source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# The flow leaves scan_en free (TILE_SCAN_EN_FREE) so that chain hops get hold repair.
if {![info exists ::env(TILE_SCAN_EN_FREE)]} {
  # func: scan flops load their functional data, and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# port groups
set side_inputs {}
set side_outputs {}
foreach side {n e s w} {
  lappend side_inputs ${side}_in_data* ${side}_in_valid* ${side}_out_ready*
  lappend side_outputs ${side}_out_data* ${side}_out_valid* ${side}_in_ready*
}
set side_inputs [get_ports $side_inputs]
set side_outputs [get_ports $side_outputs]
set other_inputs [get_ports {rst_n clear cfg_in* cfg_in_valid edge_west edge_east scan_en scan_in*}]
set other_outputs [get_ports {cfg_out* cfg_out_valid idle scan_out*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# neighbour ports
set_input_delay {*}$outside -max 380 $side_inputs
set_input_delay {*}$outside -min 0 $side_inputs
set_output_delay {*}$outside -max 385 $side_outputs
set_output_delay {*}$outside -min 0 $side_outputs

# ring, reset, clear, straps and scan
set_input_delay {*}$outside -max [expr {0.4 * 1176}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {0.4 * 1176}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# own shares of the neighbour budgets
# A register to a side output must arrive within 380 ps, the input delay that the neighbour assumes, less 35 ps for
# the skew between the group clocks of neighbouring columns. The bound counts the 385 ps output delay. It leaves the
# clock latency out because the neighbour's input delay counts from the mean clock arrival, not from the clock port.
set_max_delay -ignore_clock_latency [expr {380 - 35 + 385}] -from [all_registers -clock_pins] -to $side_outputs
# A side input must reach its register within 385 ps, the output delay that the neighbour leaves it, less the same
# 35 ps, which the setup uncertainty takes off. The bound counts the 380 ps input delay, which like the register
# counts from the clock arrival. It names the inputs with -through, so that they stay timed against clk as
# synchronous inputs and only their paths into registers are tightened.
set_max_delay [expr {385 + 380}] -through $side_inputs -to [all_registers -data_pins]

# straps
# The cluster ties edge_west and edge_east to constants, so they never switch in any mode. Their paths get two cycles
# rather than none, so that every input keeps a bound. A testbench assertion checks that every tile's straps hold one
# value through each run.
set_multicycle_path 2 -setup -from [get_ports {edge_west edge_east}]
set_multicycle_path 1 -hold -from [get_ports {edge_west edge_east}]
