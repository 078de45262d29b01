# hold slack of every endpoint, for one level alone or for both netlists flat
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_endpoints: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting HOLD_LEVEL]
set corner [setting HOLD_CORNER]
set platform [setting HOLD_PLATFORM]
set output [setting HOLD_OUTPUT]

source [file join [file dirname [info script]] asap7_libraries.tcl]
read_asap7_libraries $platform [list $corner]

read_verilog [setting HOLD_TILE_NETLIST]
if {$level eq "tile"} {
  link_design cgra_tile
  read_spef -corner $corner [setting HOLD_TILE_SPEF]
} else {
  read_verilog [setting HOLD_CLUSTER_NETLIST]
  link_design -hier cgra_cluster
  read_spef -corner $corner [setting HOLD_CLUSTER_SPEF]
  foreach row {0 1} {
    foreach column {0 1 2 3} {
      read_spef -corner $corner -path u_tile_r${row}c$column [setting HOLD_TILE_SPEF]
    }
  }
}

# the timer's reading of inputs of one gate that carry one signal, where a hook from the tool folder sets it
if {[info exists ::env(HOLD_TIMER_HOOK)] && $::env(HOLD_TIMER_HOOK) ne ""} {
  if {![file readable $::env(HOLD_TIMER_HOOK)]} {
    puts "hold_endpoints: FAIL cannot read $::env(HOLD_TIMER_HOOK)"
    exit 1
  }
  source $::env(HOLD_TIMER_HOOK)
  puts "hold_endpoints: timer setting from $::env(HOLD_TIMER_HOOK)"
}

set ::clock_tree_built 1
source [setting HOLD_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# hold by default; HOLD_PATH_DELAY=max writes setup slack instead, for the comparison with sign-off's figures
set path_delay min
if {[info exists ::env(HOLD_PATH_DELAY)] && $::env(HOLD_PATH_DELAY) ne ""} {
  set path_delay $::env(HOLD_PATH_DELAY)
  if {$path_delay ni {min max}} {
    puts "hold_endpoints: FAIL HOLD_PATH_DELAY is $path_delay, not min or max"
    exit 1
  }
}
with_output_to_variable report \
  "report_checks -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -format end"
set file [open $output w]
set count 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint - required arrival slack]} {
    puts $file "$endpoint $slack"
    incr count
  }
}
close $file
if {!$count} {
  puts "hold_endpoints: FAIL no $path_delay endpoint reported"
  exit 1
}
puts "hold_endpoints: $level $corner $path_delay: $count endpoints written to $output"
