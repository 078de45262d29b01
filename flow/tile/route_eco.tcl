# setup repair on the routed tile
# A few fork-ready paths into the taken flags end picoseconds short once the wires are extracted, which the
# global-route estimate did not foresee. Cells on failing paths are resized on the extracted parasitics, and only the
# nets of cells that changed or moved are routed again.
proc route_eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $masters
}

proc route_eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
route_eco_extract 5_2_route_before_eco
puts [format "route eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set before [route_eco_masters]
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence sizeup,swap,vt_swap -verbose
detailed_placement
check_placement -verbose

# nets of every cell that changed size, flavour or place
set changed 0
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "route eco: new cell $name, the repair may only resize"
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route eco: $changed cells changed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

route_eco_extract 5_2_route_after_eco
puts [format "route eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
