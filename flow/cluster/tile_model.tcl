# first tile timing view
# Arcs and checks of the tile's synthesized netlist with ideal clock and wires, for the cluster's constraints and
# placement before the tile has its hand-off views. The driving cells are left out so that no arc counts them,
# and the caller leaves scan_en free (TILE_SCAN_EN_FREE) so that the view has the scan paths.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_$env(CORNER_NAME)_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_verilog $env(NETLIST)
link_design cgra_tile
set sdc [open $env(TILE_SDC)]
set lines [lsearch -all -inline -not [split [read $sdc] "\n"] set_driving_cell*]
close $sdc
set stripped [open $env(LIB_FILE).sdc w]
puts $stripped [join $lines "\n"]
close $stripped
read_sdc $env(LIB_FILE).sdc
write_timing_model -library_name cgra_tile_$env(CORNER_NAME) $env(LIB_FILE)
