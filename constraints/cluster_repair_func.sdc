set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# With scan_en low no chain shifts, so scan_in reaches no register through a selected path. It is held low as
# part of the mode, which keeps the shift mode's hold buffers on the tiles' scan inputs out of functional setup.
set_case_analysis 0 [get_ports scan_in]

# group clock selection
# test_mode low makes the mode mux pass clk and the ring mux pass ring_clk. The group muxes' select is the AND of
# test_mode and scan_en, held here on the mux cells so that each group mux passes the mode mux's output.
set_case_analysis 0 [get_pins {u_test_controller.g_group*.u_group_mux.u_invert/A u_test_controller.g_group*.u_group_mux.u_and_or/A2}]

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
set core_default [expr {0.4 * 1176}]

# stream ports
set stream_inputs [get_ports {s0_axis_tdata s0_axis_tvalid s1_axis_tdata s1_axis_tvalid m0_axis_tready m1_axis_tready}]
set stream_outputs [get_ports {s0_axis_tready s1_axis_tready m0_axis_tdata m0_axis_tvalid m1_axis_tdata m1_axis_tvalid}]
set_input_delay {*}$core -max 530 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 530 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ring ports
set_input_delay {*}$ring -max 5000 [get_ports {ring_in ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_in_valid}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out ring_out_valid}]

# scan ports
set_input_delay {*}$core -max $core_default [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $core_default [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# idle shift clocks
# The shift clocks reach no register in this mode, so they take the default budget like any other input.
set_input_delay {*}$core -max $core_default [get_ports {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3 scan_clk_4}]
set_input_delay {*}$core -min 0 [get_ports {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3 scan_clk_4}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Each reset clears its two-stage synchronizer without a clock and is released through it, and the core reset
# clears its copy in the ring domain the same way. The paths to those flops' clear pins are bounded to one period of
# the pin's domain and have no removal check. Every other path from the pins is timed normally.
set core_reset_clears [get_pins {u_test_controller.u_core_reset_synchronizer.*/RESETN
  u_test_controller.u_core_reset_ring_synchronizer.*/RESETN}]
set ring_reset_clears [get_pins u_test_controller.u_ring_reset_synchronizer.*/RESETN]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_clears 1176
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_clears 10000
set_false_path -hold -from [get_ports rst_n] -to $core_reset_clears
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_clears

# ring crossing
# ring_clk is asynchronous to clk. The request and the reply cross by a four-phase handshake whose two lines pass
# two-stage synchronizers and whose data is held until the other side has taken it. The core reset clears its copy
# in the ring domain without a clock, which reaches the copy's second stage and passes a further two-stage
# synchronizer on ring_clk (u_core_reset_ring_view in the test controller) before the ring side sees it. The ring
# side's view passes another on clk (u_ring_view_sync in the ring core) back into the core side. Every crossing, the
# paths into those stages included, is bounded to one core period and has no hold check.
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
