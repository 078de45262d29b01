proc fail {text} {
  puts "handoff_timing: FAIL $text"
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
set folder [setting HANDOFF_FOLDER]
set figures [setting HANDOFF_FIGURES]
if {$level ni {tile cluster}} {
  fail "HANDOFF_LEVEL is $level, not tile or cluster"
}
set sdc [readable [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$folder/cgra_${level}_${mode}_$corner.sdc"}]]

# The hand-off constraints must stand alone, so a file that reads another or the environment is refused.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach word {source ::env env(} {
  if {[string first $word $text] >= 0} {
    fail "$sdc contains '$word'"
  }
}

# kit cells of the corner that the file was written for
# The warnings suppressed are the kit's own, about timing groups on output pins.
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

# the tile's hand-off view at the cluster
if {$level eq "cluster"} {
  read_liberty [readable [setting HANDOFF_TILE_FOLDER]/cgra_tile_$corner.lib]
}

# hand-off netlist and parasitics
read_verilog [readable $folder/cgra_$level.v]
link_design cgra_$level
read_spef [readable $folder/cgra_${level}_$corner.spef]

# hand-off constraints alone
# Every object that the file names must exist, so any message while it is read fails the check.
# The capture runs its body in a scope of its own, so the file name and the outcome are global.
with_output_to_variable messages { set ::read_status [catch {read_sdc $::sdc} ::read_message] }
if {$read_status} {
  fail "cannot read $sdc: $read_message"
}
set message_lines [lsearch -all -inline -regexp [split $messages "\n"] {Warning|Error}]
if {[llength $message_lines]} {
  foreach line [lrange $message_lines 0 9] {
    puts "  $line"
  }
  fail "$sdc: [llength $message_lines] messages while reading"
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
puts "handoff_timing: $level $mode $corner figures of $sdc in $figures"
