set_units -time ps -capacitance fF

# clocks
# The tester staggers the five shift clocks by 2 ns, so every path between groups is timed with its real offset.
create_clock -name scan_clk_0 -period 10000 -waveform {0 5000} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 10000 -waveform {2000 7000} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 10000 -waveform {4000 9000} [get_ports scan_clk_2]
create_clock -name scan_clk_3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_3]
create_clock -name scan_clk_4 -period 10000 -waveform {8000 13000} [get_ports scan_clk_4]
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# Shift runs with test_mode high; scan_en stays free and is timed as data below.
set_case_analysis 1 [get_ports test_mode]

# group clock selection
# test_mode high makes the ring mux pass group 0's clock. The group muxes' select is the AND of test_mode and
# scan_en, which is free in this mode, so the mux cells are held to pass each group's shift clock, the state that
# shift timing covers.
set_case_analysis 1 [get_pins {u_test_controller.g_group*.u_group_mux.u_invert/A u_test_controller.g_group*.u_group_mux.u_and_or/A2}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set tile_chains 4
set shift_budget 4000
set group_0 [at_mean_arrival scan_clk_0]

# scan ports
# Chains 4g-4 to 4g-1 run through the tiles of column g-1 on group g's clock, and the rest through the cluster's own
# flops on group 0's clock.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  set group [expr {$chain < 4 * $tile_chains ? $chain / $tile_chains + 1 : 0}]
  set chain_clock [at_mean_arrival scan_clk_$group]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$chain_clock -max $shift_budget $port
    set_input_delay {*}$chain_clock -min 0 $port
  } else {
    set_output_delay {*}$chain_clock -max $shift_budget $port
    set_output_delay {*}$chain_clock -min 0 $port
  }
}

# scan enable
set_input_delay {*}$group_0 -max $shift_budget [get_ports scan_en]
set_input_delay {*}$group_0 -min 0 [get_ports scan_en]
# The tester changes scan_en only while every shift clock has been low for two periods and stays low for two more
# (a testbench assertion checks this protocol), so scan_en has two shift cycles for setup and its hold is checked
# one cycle earlier, against the edge before it changed.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
# The capture controller takes scan_en through a two-stage synchronizer on clk, which is asynchronous to the shift
# clocks, so that path is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk] 10000
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk]

# other ports
# The stream and ring logic shifts in group 0, so these ports are timed against its clock at the default budget.
set other_inputs [get_ports {s0_axis_tdata s0_axis_tvalid s1_axis_tdata s1_axis_tvalid m0_axis_tready m1_axis_tready ring_in ring_in_valid}]
set other_outputs [get_ports {s0_axis_tready s1_axis_tready m0_axis_tdata m0_axis_tvalid m1_axis_tdata m1_axis_tvalid ring_out ring_out_valid}]
set_input_delay {*}$group_0 -max $shift_budget $other_inputs
set_input_delay {*}$group_0 -min 0 $other_inputs
set_output_delay {*}$group_0 -max $shift_budget $other_outputs
set_output_delay {*}$group_0 -min 0 $other_outputs

# idle ring clock
# ring_clk reaches no register in test modes, so it takes the default budget like any other input.
set_input_delay {*}$group_0 -max $shift_budget [get_ports ring_clk]
set_input_delay {*}$group_0 -min 0 [get_ports ring_clk]

# resets
set_input_delay {*}$group_0 0 [get_ports {rst_n ring_rst_n}]
# In test modes the synchronizers are bypassed and both resets act directly on the registers of every group, the
# tiles' among them. The tester holds them still while it shifts, so the paths to those registers are bounded to one
# shift period from the pin and have no hold check. Paths to the output ports are timed normally.
set reset_registers [all_registers]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_registers 10000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_registers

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
    # In flat timing a tile is its own netlist, and the flat timing script cuts these paths at its pins.
    if {[get_property $tile is_hierarchical]} {
      continue
    }
    foreach from {n e s w} {
      foreach to {n e s w} {
        set strapped [expr {$from eq "w" || $to eq "e"}]
        set allowed [expr {($from eq "w" && $column == 0) || ($to eq "e" && $column == 3)}]
        if {!$strapped || $allowed} {
          continue
        }
        foreach {start end} [feed_through_arcs $from $to] {
          # The straps are tied high only for west inputs in column 0 and east outputs in column 3. On every other
          # side-to-side arc the switch box holds valid, data and ready low, so these arcs are false; disabling them
          # also cuts the loops that the crossbars close through neighbouring tiles.
          set_disable_timing -from $start -to $end $tile
        }
      }
    }
  }
}
