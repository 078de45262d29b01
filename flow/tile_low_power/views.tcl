# timing view and abstract of the low-power tile, one corner a session
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output. The constraints
# come without set_driving_cell, which the model would count into every arc.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_$env(VIEW_CORNER)_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_db $env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $env(STAGE_SPEF)
set_propagated_clock [all_clocks]

# The model counts from the clock pin, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]

# cells with one net on several inputs
# The router's timer takes inputs of one cell that carry one signal as switching together, which makes the view's
# early arcs behind such a cell up to 21 ps shorter and its late arcs up to 11 ps longer than sign-off and the view
# check, which time every input alone. The hook from tools/ sets the timer to time them alone, as sign-off does.
source $env(VIEW_TIMER_HOOK)

write_timing_model $env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
