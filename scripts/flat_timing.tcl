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

  # A timer that drops a copy's parasitics leaves its nets at their pin loads and reads hold far too short. The tile
  # alone has 44 drivers without parasitics (full-adder carry and tie outputs), the eight copies 352. The open
  # outputs of spare groups have no net, so they are counted apart.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> found]} {
    fail "cannot read the parasitic annotation report"
    finish
  }
  set spare_outputs [llength [regexp -all -inline -line {^\s*(?:\S+/)?spare_[a-z][0-9]{2}_[a-z0-9_]+/\S+$} $annotation]]
  set unannotated [expr {$found - $spare_outputs}]
  puts "flat_timing: $unannotated drivers without parasitics, and $spare_outputs open outputs of spare groups"
  if {$unannotated > 1000} {
    fail "$unannotated drivers without parasitics"
    finish
  }
}

# the timer's reading of inputs of one gate that carry one signal, where a hook from the tool folder sets it
if {[info exists ::env(FLAT_TIMER_HOOK)] && $::env(FLAT_TIMER_HOOK) ne ""} {
  source [readable $::env(FLAT_TIMER_HOOK)]
  puts "flat_timing: timer setting from $::env(FLAT_TIMER_HOOK)"
}

# strap gates
# Each tile keeps one kit AND gate for every strapped feed-through bit (two tracks of 17 bits from the west side and
# toward the east side, and ten readies), which the loop check below relies on.
set strap_gates [get_cells -hierarchical -filter "ref_name =~ AND2*" *_strap.u_cell]
if {[llength $strap_gates] != [expr {[llength $tiles] * (2 * 2 * 17 + 8 + 2)}]} {
  fail "[llength $strap_gates] strap gates in [llength $tiles] tiles"
} else {
  puts "flat_timing: [llength $strap_gates] strap gates"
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

# worst paths for the run record
foreach corner {ss ff} {
  foreach path_delay {max min} {
    puts "flat_timing: $mode $corner $path_delay: worst paths"
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 12 -format summary
  }
}

# paths across the tile boundaries
# Each class is the worst path through its pins, set against the views-based run in the run record. The tile to
# tile class takes the side inputs that a neighbouring tile drives, so every side input but column 0's west ones.
if {[info exists ::env(FLAT_BOUNDARY)]} {
  set side_outputs {}
  set ready_outputs {}
  set column_0_inputs {}
  set column_3_outputs {}
  set neighbour_inputs {}
  foreach tile $tiles {
    foreach side {n e s w} {
      if {$side ne "w" || ![string match *c0 $tile]} {
        lappend neighbour_inputs $tile/${side}_in_data* $tile/${side}_in_valid*
      }
    }
    foreach side {n e s w} {
      lappend side_outputs $tile/${side}_out_data* $tile/${side}_out_valid*
      lappend ready_outputs $tile/${side}_in_ready*
    }
    if {[string match *c0 $tile]} {
      lappend column_0_inputs $tile/w_in_data* $tile/w_in_valid*
    }
    if {[string match *c3 $tile]} {
      lappend column_3_outputs $tile/e_out_data* $tile/e_out_valid*
    }
  }
  foreach {class pins} [list neighbour_data $side_outputs tile_to_tile $neighbour_inputs ready_return $ready_outputs \
                          splitter_to_column_0 $column_0_inputs column_3_to_packer $column_3_outputs] {
    set ::boundary_pins [get_pins $pins]
    foreach corner {ss ff} {
      foreach {check path_delay} {setup max hold min} {
        set ::boundary_corner $corner
        set ::boundary_delay $path_delay
        with_output_to_variable report {
          report_checks -through $::boundary_pins -path_delay $::boundary_delay -scenes $::boundary_corner \
            -group_path_count 1 -format summary
        }
        set worst {}
        foreach line [split $report "\n"] {
          if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              set worst [list $slack $start $end]
            }
          }
        }
        if {$worst eq ""} {
          fail "$mode $corner: no $check path through the $class pins"
          continue
        }
        lassign $worst slack start end
        puts [format "FIGURE flat_%s_%s_%s_%s_ps %.1f" $class $check $mode $corner $slack]
        puts "flat_timing: $mode $corner $class $check: $start to $end"
      }
    }
  }
}

# scan enable settling against the capture wait
# The fall of scan_en must reach every scan flop and clock gate before the first capture pulse, which comes
# CAPTURE_WAIT_CYCLES clk cycles after the capture controller's synchronizer has taken the fall. The delays are taken
# from the port alone, so the case analysis and the input delays of scan_en are lifted and its paths are read as
# unconstrained ones, whose arrival is the delay from the port.
if {$mode in {shift capture} && !$parasitics} {
  puts "flat_timing: $mode: note: scan_en settling is measured only on the final netlists with their parasitics"
} elseif {$mode in {shift capture}} {
  set package [readable [setting FLAT_PACKAGE]]
  set package_file [open $package]
  set package_text [read $package_file]
  close $package_file
  if {![regexp {CAPTURE_WAIT_CYCLES\s*=\s*([0-9]+)} $package_text -> wait_cycles]} {
    fail "$mode: no CAPTURE_WAIT_CYCLES in $package"
    finish
  }
  set wait_ps [expr {$wait_cycles * [get_property [get_clocks clk] period]}]

  unset_case_analysis [get_ports scan_en]
  foreach clock [all_clocks] {
    catch {unset_input_delay -clock $clock [get_ports scan_en]}
  }

  # The report runs in the capture's own scope, so the pins and the delay go through globals.
  proc latest_arrival {pins path_delay} {
    set ::report_pins $pins
    set ::report_delay $path_delay
    with_output_to_variable report {
      report_checks -from [get_ports scan_en] -through $::report_pins -path_delay $::report_delay \
        -group_path_count 100000 -endpoint_path_count 1 -unconstrained -format end
    }
    set arrivals {}
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+\(\S+\)\s+(\S+)\s+(-?[0-9.]+)\s+(\S+)\s+\(} $line -> pin required arrival]} {
        lappend arrivals [list $arrival $pin]
      }
    }
    return $arrivals
  }

  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_full_name $cell]/SE
  }
  set scan_enables [get_pins $scan_enables]
  set gate_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_full_name $cell]/SE
  }
  set gate_enables [get_pins $gate_enables]
  if {![llength $scan_enables] || ![llength $gate_enables]} {
    fail "$mode: scan enable pins not found ([llength $scan_enables] flops, [llength $gate_enables] gates)"
    finish
  }
  set flop_arrivals [latest_arrival $scan_enables max]
  set gate_arrivals [latest_arrival $gate_enables max]
  if {![llength $flop_arrivals] || ![llength $gate_arrivals]} {
    fail "$mode: no scan_en path reported ([llength $flop_arrivals] flops, [llength $gate_arrivals] gates)"
    finish
  }
  lassign [lindex [lsort -real -decreasing -index 0 $flop_arrivals] 0] flop_latest flop_pin
  lassign [lindex [lsort -real -decreasing -index 0 $gate_arrivals] 0] gate_latest gate_pin
  set latest [expr {max($flop_latest, $gate_latest)}]
  puts "flat_timing: $mode: scan_en reaches [llength $flop_arrivals] scan flops by $flop_latest ps ($flop_pin)"
  puts "flat_timing: $mode: scan_en reaches [llength $gate_arrivals] clock gates by $gate_latest ps ($gate_pin)"
  puts [format "FIGURE flat_scan_en_latest_%s_ps %.1f" $mode $latest]

  # The wait counts from the synchronizer, which only capture times from scan_en; shift bounds the path itself.
  if {$mode eq "capture"} {
    set synchronizer [get_pins -hierarchical *u_capture_controller.u_scan_en_synchronizer.first_stage*/D]
    if {[llength $synchronizer] != 1} {
      fail "$mode: [llength $synchronizer] capture synchronizers found, expected one"
      finish
    }
    set synchronizer_arrivals [latest_arrival $synchronizer min]
    if {![llength $synchronizer_arrivals]} {
      fail "$mode: no scan_en path to the capture synchronizer reported"
      finish
    }
    set synchronizer_earliest [lindex [lsort -real -index 0 $synchronizer_arrivals] 0 0]
    set settling [expr {$latest - $synchronizer_earliest}]
    puts "flat_timing: $mode: scan_en reaches the capture synchronizer from $synchronizer_earliest ps"
    puts [format "FIGURE flat_capture_wait_margin_ps %.1f" [expr {$wait_ps - $settling}]]
    if {$settling >= $wait_ps} {
      fail "$mode: scan_en settles [format %.1f $settling] ps after the synchronizer takes it, the wait is $wait_ps ps"
    }
  }
}

finish
