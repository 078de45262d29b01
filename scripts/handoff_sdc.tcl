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
set corner [setting HANDOFF_CORNER]
set platform [setting HANDOFF_PLATFORM]
set netlist [readable [setting HANDOFF_NETLIST]]
set spef [readable [setting HANDOFF_SPEF]]
set lefs [setting HANDOFF_LEFS]
set constraints [readable [setting HANDOFF_CONSTRAINTS]]
set output [setting HANDOFF_OUTPUT]
set figures [setting HANDOFF_FIGURES]
if {$level ni {tile cluster}} {
  fail "HANDOFF_LEVEL is $level, not tile or cluster"
}

# abstracts of the kit and, at the cluster, of the tile
# The constraints leave hardened blocks out of the mean clock arrival and know them by their abstracts, as sign-off
# does from its database. Without them each tile's clock pin counts as a register, and a port delay can take another
# reference pin than sign-off's.
foreach lef $lefs {
  read_lef [readable $lef]
}

# kit cells of one corner
# Sign-off times one corner a session, and the constraints place each port delay's reference pin by the clock
# arrivals of every corner loaded, so each corner gets its own session and its own file. The warnings suppressed are
# the kit's own, about timing groups on output pins.
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
                  asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty [readable $platform/lib/NLDM/$file]
  }
}

# tile view at the cluster
if {$level eq "cluster"} {
  read_liberty [readable [setting HANDOFF_TILE_LIBERTY]]
}

# final netlist and its extraction
read_verilog $netlist
link_design cgra_$level
read_spef $spef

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

# worst slacks
# Output delays count from the clock pin nearest the mean arrival, so the output figures tell a moved reference pin
# or a changed output delay, which the worst slack alone can hide. Each port's own worst slack does the same for its
# input or output delay. It is read at the port after the full update, because a search from named startpoints
# retimes the whole cluster.
proc worst_ps {path_delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 {*}$args] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $path_delay path [join $args]"
  }
  return [format %.3f $worst]
}

# A port that no constrained path reaches has no figure.
proc port_ps {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]]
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
foreach {check path_delay} {setup max hold min} {
  lappend rows [list ${check}_ps - [worst_ps $path_delay]]
  lappend rows [list output_${check}_ps - [worst_ps $path_delay -to [all_outputs]]]
}
lappend rows [list unconstrained_endpoints - $unconstrained] [list endpoints - $endpoints]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  lappend rows [list port_setup_ps $name [port_ps $port slack_max]] [list port_hold_ps $name [port_ps $port slack_min]]
}
set stream [open $figures w]
puts $stream "level\tmode\tcorner\tfigure\tport\tvalue"
foreach row $rows {
  puts $stream [join [list $level $mode $corner {*}$row] "\t"]
}
close $stream
puts "handoff_sdc: $level $mode $corner written to $output, figures in $figures"
