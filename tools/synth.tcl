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
# Only DFFHQN flops have a scan twin (SDFH). The small xp and x1p sizes are barred as in the platform, for routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_thread_count $threads

# registers
# Keep every register of the text under its own name and polarity, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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
