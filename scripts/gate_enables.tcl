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

# test enables: every gate's SE reaches the scan_en port through buffers and an even number of inverters, so that
# the gate is open in shift and follows its enable in capture
proc scan_enable_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [list $master $inverted]
    }
  }
  return {}
}

set off_scan_enable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[scan_enable_source [$inst findITerm SE]] ne {scan_en 0}} {
    lappend off_scan_enable [$inst getName]
  }
}
puts "gate_enables: $mode: [expr {[llength $gates] - [llength $off_scan_enable]}] of [llength $gates] gates take scan_en as their test enable"

# A guarded port's bound ends at register data pins in the tile's constraints. Where a guarded port reaches a gate's
# enable pin, its paths there must carry a bound of their own, which shows as a required time inside the period.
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
}
set period [get_property [get_clocks clk] period]
set reached 0
set unbounded {}
set bounded_worst inf
foreach pin [get_pins $enables] {
  if {![llength [find_timing_paths -from $ports -to $pin -path_delay max -unconstrained -group_path_count 1]]} {
    continue
  }
  incr reached
  set path [lindex [find_timing_paths -from $ports -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    lappend unbounded [get_full_name $pin]
    continue
  }
  set required [expr {[get_property [lindex [get_property $path points] end] arrival] + [get_property $path slack]}]
  if {$required >= $period} {
    lappend unbounded [get_full_name $pin]
    continue
  }
  set bounded_worst [expr {min($bounded_worst, [get_property $path slack])}]
}
puts "gate_enables: $mode: [llength $ports] guarded ports each reach a register data pin"
puts "gate_enables: $mode: $reached of [llength $enables] enable pins are reached from a guarded port, [llength $unbounded] of them without a bound"
if {$reached} {
  puts [format "FIGURE gate_enable_bounded_slack_%s_ps %.1f" $mode $bounded_worst]
}

# worst setup at the enables
set path [lindex [find_timing_paths -to $enables -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  fail "$mode: no timed path ends at a gate enable"
}
set slack [expr {[get_property $path slack]}]
puts [format "FIGURE gate_enable_setup_slack_%s_ps %.1f" $mode $slack]
report_checks -to $enables -path_delay max -group_path_count 1 -fields {slew fanout}

if {[llength $off_scan_enable]} {
  fail "$mode: [llength $off_scan_enable] gates do not take scan_en as their test enable, such as [lindex $off_scan_enable 0]"
}
if {[llength $unbounded]} {
  fail "$mode: [llength $unbounded] gate enables reached from a guarded port without a bound, such as [lindex $unbounded 0]"
}
if {$slack < 0} {
  fail "$mode: setup at a gate enable misses by [format %.1f [expr {-$slack}]] ps"
}
puts "gate_enables: PASS $mode"
