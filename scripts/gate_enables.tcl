proc fail {text} {
  puts "gate_enables: FAIL $text"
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
set def_file [readable [setting GATE_DEF]]
set spef_file [readable [setting GATE_SPEF]]
set sdc_file [readable [setting GATE_SDC]]
set platform [setting GATE_PLATFORM]
set mode [setting GATE_MODE]
set guarded [setting GATE_GUARDED_PORTS]

# design at the slow corner
source [file join [file dirname [info script]] asap7_libraries.tcl]
if {[catch {read_asap7_libraries $platform ss} message]} {
  fail "cannot read the kit's views: $message"
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
read_spef $spef_file
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# clock gates and their enable pins
set gates {}
foreach inst [get_cells *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  fail "no clock gate in $def_file"
}
set enables [get_pins -of_objects $gates -filter "name == ENA"]
puts "gate_enables: $mode: [llength $gates] clock gates"

# The bound on the guarded ports ends at register data pins. No guarded port may reach a gate's enable, so that the
# bound has nothing to miss there.
set reached {}
set ports [get_ports -quiet $guarded]
if {![llength $ports]} {
  fail "$mode: no port matches $guarded"
}
set data_pins [get_pins -quiet [all_registers -data_pins]]
foreach port $ports {
  # the search itself: every guarded port must reach a register's data pin
  if {![llength [find_timing_paths -from $port -to $data_pins -path_delay max -unconstrained -group_path_count 1]]} {
    fail "$mode: [get_full_name $port] reaches no register data pin, so the search for gate enables proves nothing"
  }

  set paths [find_timing_paths -from $port -to $enables -path_delay max -unconstrained -group_path_count 1]
  if {[llength $paths]} {
    dict lappend reached [get_full_name $port] [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
}
dict for {port pins} $reached {
  puts "gate_enables: $mode: $port reaches [llength $pins] gate enables, such as [lindex $pins 0]"
}
set bound_at_enables 0
foreach pin [get_pins $enables] {
  if {[lsearch -exact $data_pins $pin] >= 0} {
    incr bound_at_enables
  }
}
puts "gate_enables: $mode: [llength $ports] guarded ports each reach a register data pin"
puts "gate_enables: $mode: $bound_at_enables of [llength $enables] enable pins are among all_registers -data_pins"

# worst setup at the enables
set path [lindex [find_timing_paths -to $enables -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  fail "$mode: no timed path ends at a gate enable"
}
set slack [expr {[get_property $path slack]}]
puts [format "FIGURE gate_enable_setup_slack_%s_ps %.1f" $mode $slack]
report_checks -to $enables -path_delay max -group_path_count 1 -fields {slew fanout}

if {[dict size $reached]} {
  fail "$mode: [dict size $reached] guarded ports reach gate enables"
}
if {$slack < 0} {
  fail "$mode: setup at a gate enable misses by [format %.1f [expr {-$slack}]] ps"
}
puts "gate_enables: PASS $mode"
