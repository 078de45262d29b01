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
set platform [setting HANDOFF_PLATFORM]
set folder [setting HANDOFF_FOLDER]
set figures [setting HANDOFF_FIGURES]
if {$level ni {tile cluster}} {
  fail "HANDOFF_LEVEL is $level, not tile or cluster"
}
set sdc [readable [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$folder/cgra_${level}_$mode.sdc"}]]

# The hand-off constraints must stand alone, so a file that reads another or the environment is refused.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach word {source ::env env(} {
  if {[string first $word $text] >= 0} {
    fail "$sdc contains '$word'"
  }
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

# the tile's hand-off views at the cluster
if {$level eq "cluster"} {
  set tile_folder [setting HANDOFF_TILE_FOLDER]
  foreach corner {ss ff} {
    read_liberty -corner $corner [readable $tile_folder/cgra_tile_[string toupper $corner].lib]
  }
}

# hand-off netlist and parasitics
read_verilog [readable $folder/cgra_$level.v]
link_design cgra_$level
foreach corner {ss ff} {
  read_spef -corner $corner [readable $folder/cgra_${level}_[string toupper $corner].spef]
}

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
puts "handoff_timing: $level $mode figures of $sdc in $figures"
