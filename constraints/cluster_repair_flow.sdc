set_units -time ps -capacitance fF

# clocks of all modes
# The layout flow repairs the three modes at once. Every mode's clocks are defined and the clock muxes are left
# free, so each group clock net carries clk and its shift clock, and the ring side both ring_clk and group 0's clock.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk_0 -period 10000 -waveform {0 5000} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 10000 -waveform {2000 7000} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 10000 -waveform {4000 9000} [get_ports scan_clk_2]
create_clock -name scan_clk_3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_3]
create_clock -name scan_clk_4 -period 10000 -waveform {8000 13000} [get_ports scan_clk_4]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The shift clocks run only in shift, where clk reaches nothing but the capture controller and ring_clk nothing.
set_clock_groups -physically_exclusive -group {clk ring_clk} \
  -group {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3 scan_clk_4}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set group_0 [at_mean_arrival scan_clk_0]
set core_default [expr {0.4 * 1176}]
set shift_budget 4000
set tile_chains 4

# test inputs
# test_mode is static in every mode, and the clock muxes' selects change only while every clock they pass is held
# still, so neither is timed, and the selects' arcs into the clock network are cut.
set_false_path -from [get_ports test_mode]
foreach mux [get_cells {u_test_controller.u_mode_mux.u_and_or u_test_controller.g_group*.u_group_mux.u_and_or u_test_controller.u_ring_mux.u_and_or}] {
  # As in the modes, where case analysis holds the selects.
  set_disable_timing -from A2 -to Y $mux
  # The inverted select.
  set_disable_timing -from B2 -to Y $mux
}

# stream ports: functional and capture budget, and group 0's clock in shift
set stream_inputs [get_ports {s0_axis_tdata s0_axis_tvalid s1_axis_tdata s1_axis_tvalid m0_axis_tready m1_axis_tready}]
set stream_outputs [get_ports {s0_axis_tready s1_axis_tready m0_axis_tdata m0_axis_tvalid m1_axis_tdata m1_axis_tvalid}]
set_input_delay {*}$core -max 530 $stream_inputs
# The flow asks 10 ps more hold at the stream and ring inputs than the modes do, which repair against estimated
# wires otherwise leaves short once the layout is extracted.
set_input_delay {*}$core -min -10 $stream_inputs
set_output_delay {*}$core -max 530 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$group_0 -max $shift_budget -add_delay $stream_inputs
set_input_delay {*}$group_0 -min 0 -add_delay $stream_inputs
set_output_delay {*}$group_0 -max $shift_budget -add_delay $stream_outputs
set_output_delay {*}$group_0 -min 0 -add_delay $stream_outputs

# ring ports: functional, capture and shift budgets
set ring_inputs [get_ports {ring_in ring_in_valid}]
set ring_outputs [get_ports {ring_out ring_out_valid}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min -10 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$core -max $core_default -add_delay $ring_inputs
# In capture the ring side's clock passes the ring mux after group 0's tree and arrives about 35 ps after the mean
# arrival that the budget counts from (fast corner), so hold at these inputs is asked 30 ps early.
set_input_delay {*}$core -min -30 -add_delay $ring_inputs
set_output_delay {*}$core -max $core_default -add_delay $ring_outputs
set_output_delay {*}$core -min 0 -add_delay $ring_outputs
set_input_delay {*}$group_0 -max $shift_budget -add_delay $ring_inputs
set_input_delay {*}$group_0 -min 0 -add_delay $ring_inputs
set_output_delay {*}$group_0 -max $shift_budget -add_delay $ring_outputs
set_output_delay {*}$group_0 -min 0 -add_delay $ring_outputs
# The ring ports' ring_clk budgets belong to func, where the ring side runs on ring_clk, and their clk budgets to
# capture, where it runs on clk. The bound on the ring crossing is for registers on both sides, not for these ports:
# applied to a clk budget that ends at a ring_clk register, it held back the hold repair that capture needs.
set_false_path -from [get_clocks ring_clk] -through $ring_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $ring_inputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks clk] -through $ring_outputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $ring_outputs -to [get_clocks clk]

# scan ports: the chain's group clock in shift, and the core clock's budget at the outputs
# scan_in is held low in func and capture, where no chain shifts, so it has only its shift budget here. Timed
# against clk too, it would let setup repair undo the hold buffers that shift needs at the tiles' scan inputs.
set_output_delay {*}$core -max $core_default [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  set group [expr {$chain < 4 * $tile_chains ? $chain / $tile_chains + 1 : 0}]
  set chain_clock [at_mean_arrival scan_clk_$group]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$chain_clock -max $shift_budget $port
    set_input_delay {*}$chain_clock -min 0 $port
  } else {
    set_output_delay {*}$chain_clock -max $shift_budget -add_delay $port
    set_output_delay {*}$chain_clock -min 0 -add_delay $port
  }
}

# scan enable
set_input_delay {*}$group_0 -max $shift_budget [get_ports scan_en]
set_input_delay {*}$group_0 -min 0 [get_ports scan_en]
# As in shift: the tester changes scan_en only with every shift clock held low for two periods around the change.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# resets and test_mode
set_input_delay {*}$core 0 [get_ports {rst_n test_mode}]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# As in func: the paths from each reset to the clear pins of its synchronizer, and from the core reset to those of
# its copy in the ring domain, are bounded to one core period and have no removal check.
set core_reset_clears [get_pins {u_test_controller.u_core_reset_synchronizer.*/RESETN
  u_test_controller.u_core_reset_ring_synchronizer.*/RESETN}]
set ring_reset_clears [get_pins u_test_controller.u_ring_reset_synchronizer.*/RESETN]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_clears 1176
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_clears 1176
set_false_path -hold -from [get_ports rst_n] -to $core_reset_clears
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_clears
# The synchronizers' bypass passes each reset straight to the registers of its domain, the tiles' among them, in
# shift and capture, where the modes bound those paths to one shift period without a hold check, and case analysis
# cuts it in func. Paths through the bypass to the registers get the test modes' bound. Every other path from the
# pins is timed normally.
set reset_bypass [get_pins u_test_controller.*.u_bypass/A1]
set reset_registers [all_registers]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -through $reset_bypass -to $reset_registers 10000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -through $reset_bypass -to $reset_registers

# ring crossing
# As in func, the paths into the core reset copy's second stage, u_core_reset_ring_view and u_ring_view_sync
# included; in capture the ring side runs on clk, whose paths the same bound covers.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# feed-through arcs
# The tile's views give each side-to-side arc bit by bit: data bit b of either input track to bit b of either output
# track, valid track to valid track, and ready back from the output track to the input track.
proc feed_through_arcs {from to} {
  set arcs {}
  foreach in_track {0 1} {
    foreach out_track {0 1} {
      lappend arcs ${from}_in_valid\[$in_track\] ${to}_out_valid\[$out_track\]
      lappend arcs ${to}_out_ready\[$out_track\] ${from}_in_ready\[$in_track\]
      for {set bit 0} {$bit < 16} {incr bit} {
        lappend arcs ${from}_in_data\[[expr {16 * $in_track + $bit}]\] ${to}_out_data\[[expr {16 * $out_track + $bit}]\]
      }
    }
  }
  return $arcs
}

foreach row {0 1} {
  foreach column {0 1 2 3} {
    set tile [get_cells u_tile_r${row}c${column}]
    foreach from {n e s w} {
      foreach to {n e s w} {
        set strapped [expr {$from eq "w" || $to eq "e"}]
        set allowed [expr {($from eq "w" && $column == 0) || ($to eq "e" && $column == 3)}]
        if {!$strapped || $allowed} {
          continue
        }
        foreach {start end} [feed_through_arcs $from $to] {
          # As in the modes: the straps make every other side-to-side arc false.
          set_disable_timing -from $start -to $end $tile
        }
      }
    }
  }
}
