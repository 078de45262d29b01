# timing at the slow corner with estimated parasitics, the tiles by their views
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_liberty $env(CLUSTER_TILE_SLOW_LIB)
read_db $env(STAGE_DB)
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $env(STAGE_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# the cluster's own cells by kind and flavour
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set report [open $env(REPORT) w]
puts $report [format "cells %d (flops %d, SLVT %.1f%%), cell area %.1f um2 in %.1f um2 of rows (%.1f%%)" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area $rows_area [expr {100.0 * $area / $rows_area}]]
puts $report [format "die %.1f um2, tiles %.1f um2" $die_area $macro_area]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $env(REPORT)
report_checks -path_delay min -group_path_count 5 >> $env(REPORT)
