# timing at the slow corner, with extracted parasitics where the stage has them
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_db $env(STAGE_DB)
if {[info exists env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $env(STAGE_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists env(STAGE_SPEF)] && [file exists $env(STAGE_SPEF)]} {
  read_spef $env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# cells by kind and flavour
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $env(REPORT) w]
puts $report [format "cells %d (flops %d, SLVT %.1f%%), cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area $core_area [expr {100.0 * $area / $core_area}]]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $env(REPORT)
