set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "flat_timing: FAIL $text"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "flat_timing: $failures failures"
    exit 1
  }
  puts "flat_timing: pass"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
  return $file
}

# inputs
set mode [setting FLAT_MODE]
set sdc_file [readable [setting FLAT_SDC]]
set tile_netlist [readable [setting FLAT_TILE_NETLIST]]
set cluster_netlist [readable [setting FLAT_CLUSTER_NETLIST]]
set platform [setting FLAT_PLATFORM]
set parasitics [expr {[info exists ::env(FLAT_TILE_SPEF)] && $::env(FLAT_TILE_SPEF) ne ""}]
if {$parasitics} {
  set tile_spef [readable $::env(FLAT_TILE_SPEF)]
  set cluster_spef [readable [setting FLAT_CLUSTER_SPEF]]
} elseif {![info exists ::env(FLAT_WITHOUT_PARASITICS)]} {
  fail "no parasitics given; set FLAT_WITHOUT_PARASITICS to time the netlists without them"
  finish
} else {
  puts "flat_timing: note: netlists without parasitics and with ideal clocks, not the binding run"
}

# libraries
source [file join [file dirname [info script]] asap7_libraries.tcl]
if {[catch {read_asap7_libraries $platform {ss ff}} message]} {
  fail "cannot read the kit's views: $message"
  finish
}

# design
# The tiles stay hierarchical instances, so that the constraints can tell this run from one with the tile views;
# every path through and between tiles is still timed on the tiles' own cells.
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design -hier cgra_cluster
set tiles {}
foreach row {0 1} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_r${row}c$column
  }
}
if {$parasitics} {
  foreach corner {ss ff} {
    read_spef -corner $corner $cluster_spef
    foreach tile $tiles {
      read_spef -corner $corner -path $tile $tile_spef
    }
  }
}

# constraints of the mode
# The constraints disable the feed-through arcs only on tile views, so here the tied straps alone must cut the loops.
# With parasitics the clock trees are built, and the port delays count from the clocks' mean arrival.
if {$parasitics} {
  set ::clock_tree_built 1
}
if {[catch {source $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
  finish
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# loops
# The timer marks an arc of every structural loop. An arc that the tied straps hold constant is already cut, so
# only a loop arc without a constant is a loop that the timer had to break on its own.
with_output_to_variable disabled { report_disabled_edges }
set loop_arcs [lsearch -all -inline -regexp [split $disabled "\n"] {\mloop\M}]
set loop_arcs [lsearch -all -inline -not -regexp $loop_arcs {\mconstant\M}]
foreach arc [lrange $loop_arcs 0 19] {
  puts "  [string trim $arc]"
}
if {[llength $loop_arcs]} {
  fail "$mode: [llength $loop_arcs] arcs disabled to break combinational loops"
} else {
  puts "flat_timing: $mode: no combinational loop"
}

# unconstrained endpoints
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set unconstrained_lines [lsearch -all -inline -not -regexp [split $unconstrained "\n"] {^\s*$}]
foreach line [lrange $unconstrained_lines 0 19] {
  puts "  [string trim $line]"
}
if {[llength $unconstrained_lines]} {
  fail "$mode: check_setup reports unconstrained endpoints ([llength $unconstrained_lines] lines)"
} else {
  puts "flat_timing: $mode: every endpoint constrained"
}

# worst slack
foreach corner {ss ff} {
  foreach {check path_delay} {setup max hold min} {
    # The report runs in the capture's own scope, so the options are substituted here.
    with_output_to_variable report \
      "report_checks -path_delay $path_delay -scenes $corner -group_path_count 1 -format end"
    set slacks {}
    foreach line [split $report "\n"] {
      if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
        lappend slacks $slack
      }
    }
    if {![llength $slacks]} {
      fail "$mode $corner: no $check path reported"
      continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    puts [format "FIGURE flat_%s_slack_%s_%s_ps %.1f" $check $mode $corner $worst]
    if {$worst < 0} {
      report_checks -path_delay $path_delay -scenes $corner -group_path_count 3
      fail "$mode $corner: worst $check slack $worst ps"
    }
  }
}

finish
