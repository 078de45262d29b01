proc fail {text} {
  puts "clock_figures: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# inputs
set level [setting CLOCK_LEVEL]
set def_file [readable [setting CLOCK_DEF]]
set sdc_file [readable [setting CLOCK_SDC]]
set platform [setting CLOCK_PLATFORM]
set macro_lefs {}
set macro_libraries {}
if {[info exists ::env(CLOCK_MACRO_LEF)] && $::env(CLOCK_MACRO_LEF) ne ""} {
  set macro_lefs [readable $::env(CLOCK_MACRO_LEF)]
  set macro_libraries [readable [setting CLOCK_MACRO_LIBERTY]]
}
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {!$parasitics && ![info exists ::env(CLOCK_ESTIMATE)]} {
  fail "no parasitics given; set CLOCK_ESTIMATE to estimate them from placement"
}

# design at one corner, the slow one unless CLOCK_CORNER names another
set corner ss
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner [string tolower $::env(CLOCK_CORNER)]
}
if {$corner ni {ss tt ff}} {
  fail "CLOCK_CORNER is $corner, not ss, tt or ff"
}
source [file join [file dirname [info script]] asap7_libraries.tcl]
if {[catch {read_asap7_libraries $platform $corner} message]} {
  fail "cannot read the kit's views: $message"
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach library $macro_libraries {
  read_liberty -corner $corner $library
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
if {$parasitics} {
  read_spef [readable $::env(CLOCK_SPEF)]
  set ::clock_tree_built 1
}
if {[catch {source $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
if {!$parasitics} {
  puts "clock_figures: note: parasitics estimated from placement, not extracted"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "FIGURE %s_utilization_pct %.1f" $level [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# latency at every register clock pin
# Latency is the clock's rising arrival at the pin at the chosen corner, from the clock's source.
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double -strict $arrival]} {
      lappend latencies $arrival
    }
  }
  if {![llength $latencies]} {
    puts "clock_figures: $level clock $name reaches no register in this mode"
    continue
  }
  incr measured
  set shortest [tcl::mathfunc::min {*}$latencies]
  set longest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "FIGURE %s_%s_registers %d" $level $name [llength $latencies]]
  puts [format "FIGURE %s_%s_latency_min %.1f" $level $name $shortest]
  puts [format "FIGURE %s_%s_latency_mean %.1f" $level $name $mean]
  puts [format "FIGURE %s_%s_latency_max %.1f" $level $name $longest]
  puts [format "FIGURE %s_%s_spread %.1f" $level $name [expr {$longest - $shortest}]]
}
if {!$measured} {
  fail "no clock of $sdc_file reaches a register of $def_file"
}
report_clock_skew -setup
report_clock_skew -hold
