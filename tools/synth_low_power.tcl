lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries
# RVT first: it sets the units. gatesyn weighs leakage between the flavours, so SLVT goes only where time is short.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# cells
# As the released tile, but with the RVT clock gate free for inferred gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_[LS]* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_thread_count $threads

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# The switch box's taken flags and the output buffers' head entries keep their multiplexers: their enables come from
# the neighbour's ready on the tile's worst paths, and they load nearly every cycle, so a gate would cost time and
# save little. The output buffers' spare entries are gated, and the constraints carry the side-input bound to the
# gates' enable pins. Up to 64 bits share a gate, and layout builds the tree behind it.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 64 -not_behind_gates \
  -except {u_switch_box.* g_pe*.u_pe.u_result.head_data* g_pe*.u_pe.u_forward.head_data*}

# design
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
