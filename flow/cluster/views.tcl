# timing view and abstract of the cluster, one corner a session
# The tiles enter by their own view of the same corner. The constraints come without set_driving_cell, which the
# model would count into every arc.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_$env(VIEW_CORNER)_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $env(TILE_VIEW_LIB)
read_db $env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $env(STAGE_SPEF)
set_propagated_clock [all_clocks]

# The model counts from the clock pin, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model $env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
