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

# the register clock pin that the port delays count from, as sign-off's constraints of the same mode and corner
# resolved it
# The constraints take the register nearest the mean clock arrival. In the compact tile two registers lie 0.02 ps
# apart in their mean arrival and 1.8 ps apart in their late arrival, and the two timers pick different ones, which
# moves every port path by that much. With HOLD_REFERENCE_SDC the helper's choice is replaced by sign-off's, right
# after the constraints source the helper, so that the comparison measures delays alone.
if {[info exists ::env(HOLD_REFERENCE_SDC)] && $::env(HOLD_REFERENCE_SDC) ne ""} {
  set reference_file [open [setting HOLD_REFERENCE_SDC]]
  set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $reference_file]]]
  close $reference_file
  if {[llength $reference_pins] != 1} {
    puts "hold_endpoints: FAIL $::env(HOLD_REFERENCE_SDC) names [llength $reference_pins] reference pins, not one"
    exit 1
  }
  regexp {\{([^\}]+)\}} [lindex $reference_pins 0] -> reference_pin
  proc take_reference_pin {pin command code result operation} {
    if {[string match */sdc.tcl [lindex $command end]]} {
      proc ::at_mean_arrival {clock} "list -clock \$clock -reference_pin \[get_pins {$pin}\]"
      set ::reference_taken 1
    }
  }
  trace add execution source leave [list take_reference_pin $reference_pin]
  puts "hold_endpoints: port delays count from $reference_pin, as in $::env(HOLD_REFERENCE_SDC)"
}

set ::clock_tree_built 1
source [setting HOLD_SDC]
if {[info exists reference_pin] && ![info exists ::reference_taken]} {
  puts "hold_endpoints: FAIL the constraints never sourced the helper whose reference pin was to be replaced"
  exit 1
}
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
