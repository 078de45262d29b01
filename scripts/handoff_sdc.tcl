proc fail {text} {
  puts "handoff_sdc: FAIL $text"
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

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set platform [setting HANDOFF_PLATFORM]
set netlist [readable [setting HANDOFF_NETLIST]]
set constraints [readable [setting HANDOFF_CONSTRAINTS]]
set output [setting HANDOFF_OUTPUT]
set figures [setting HANDOFF_FIGURES]
if {$level ni {tile cluster}} {
  fail "HANDOFF_LEVEL is $level, not tile or cluster"
}

# kit cells at both sign-off corners
# The warnings are the kit's own, about arcs and timing groups that differ between its corners.
suppress_msg 1111 1212
define_corners ss ff
foreach corner {ss ff} {
  set process [string toupper $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner [readable $platform/lib/NLDM/$file]
    }
  }
}

# tile views at the cluster
if {$level eq "cluster"} {
  foreach corner {ss ff} {
    read_liberty -corner $corner [readable [setting HANDOFF_TILE_LIBERTY_[string toupper $corner]]]
  }
}

# final netlist and its extraction
read_verilog $netlist
link_design cgra_$level
foreach corner {ss ff} {
  read_spef -corner $corner [readable [setting HANDOFF_SPEF_[string toupper $corner]]]
}

# constraints of the mode after the clock tree
# The tile's layout flow can leave scan_en free; the hand-off takes the mode as sign-off times it.
unset -nocomplain ::env(TILE_SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch {source $constraints} message]} {
  fail "cannot read $constraints: $message"
}
set_propagated_clock [all_clocks]

# stand-alone constraints
# write_sdc gives values in the session's units but no set_units, so the line is added after current_design.
set unit_names {time {1e-09 ns 1e-12 ps} capacitance {1e-12 pF 1e-15 fF}}
set units {}
dict for {quantity names} $unit_names {
  set scale [sta::unit_scale $quantity]
  set name ""
  dict for {value label} $names {
    if {abs($scale / $value - 1) < 1e-6} {
      set name $label
    }
  }
  if {$name eq ""} {
    fail "no unit name for a $quantity scale of $scale"
  }
  lappend units -$quantity $name
}
set written $output.written
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
set lines [split $text "\n"]
set design_line [lsearch -regexp $lines {^current_design }]
if {$design_line < 0} {
  fail "write_sdc gave no current_design line"
}
set lines [linsert $lines [expr {$design_line + 1}] "set_units $units"]
set stream [open $output w]
puts -nonewline $stream [join $lines "\n"]
close $stream
foreach word {source ::env env(} {
  if {[string first $word $text] >= 0} {
    fail "$output contains '$word'"
  }
}

# worst slack by corner
# Output delays count from the clock pin nearest the mean arrival, so the output figures tell a moved reference pin
# or a changed output delay, which the worst slack alone can hide. Paths from the inputs are left out because a
# search from named startpoints retimes the whole cluster and takes longer than the session.
proc worst_ps {corner path_delay args} {
  set worst ""
  foreach path_end [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 1 {*}$args] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "$corner: no $path_delay path [join $args]"
  }
  return [format %.3f $worst]
}

with_output_to_variable unconstrained_report {
  set ::setup_status [catch {check_setup -unconstrained_endpoints} ::setup_message]
}
if {$setup_status} {
  fail "check_setup: $setup_message"
}
set unconstrained_lines [lsearch -all -inline -not -regexp [split $unconstrained_report "\n"] {^\s*$}]
if {![llength $unconstrained_lines]} {
  set unconstrained 0
} elseif {![regexp -line {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $unconstrained_report -> unconstrained]} {
  fail "cannot read check_setup: [lindex $unconstrained_lines 0]"
}
set endpoints [sta::endpoint_count]
if {!$endpoints} {
  fail "no timing endpoint"
}

set rows {}
foreach corner {ss ff} {
  set name [string toupper $corner]
  foreach {check path_delay} {setup max hold min} {
    lappend rows [list $name ${check}_ps [worst_ps $corner $path_delay]]
    lappend rows [list $name output_${check}_ps [worst_ps $corner $path_delay -to [all_outputs]]]
  }
}
lappend rows [list all unconstrained_endpoints $unconstrained] [list all endpoints $endpoints]
set stream [open $figures w]
puts $stream "level\tmode\tcorner\tfigure\tvalue"
foreach row $rows {
  puts $stream [join [list $level $mode {*}$row] "\t"]
}
close $stream
puts "handoff_sdc: $level $mode written to $output, figures in $figures"
