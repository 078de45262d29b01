# ends of the paths from the reset pins that a bound covers or that have no hold check
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset bounds: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set netlist [setting RESET_NETLIST]
set sdc [setting RESET_SDC]
set tile_liberty [setting RESET_LIBERTY]
set named_ends [setting RESET_ENDS]

# slow corner
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $file
  }
}
if {$tile_liberty ne "none"} {
  read_liberty $tile_liberty
}
read_verilog $netlist
link_design cgra_cluster

# A reset's assertion passes a flop's clear arc at once, so the paths through those arcs are timed too.
set sta_preset_clear_arcs_enabled 1
sta::set_recovery_removal_checks_enabled 1
read_sdc $sdc

# named ends: pin patterns, and every pin of a register for the word registers
set register_names {}
if {"registers" in $named_ends} {
  foreach register [all_registers] {
    dict set register_names [get_full_name $register] 1
  }
}

proc named {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  if {[dict exists $::register_names [get_full_name [$pin instance]]]} {
    return 1
  }
  foreach pattern $::named_ends {
    if {[string match $pattern [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

set failures 0
foreach reset {rst_n ring_rst_n} {
  set held {}
  foreach path [find_timing_paths -from [get_ports $reset] -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set held [get_full_name [[$path vertex] pin]] 1
  }

  # Several paths to one end can fall under different exceptions, so each end keeps every reason found.
  set reasons {}
  set pins {}
  foreach path [find_timing_paths -from [get_ports $reset] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set pin [[$path vertex] pin]
    set name [get_full_name $pin]
    dict set pins $name $pin
    dict lappend reasons $name
    if {[$path is_path_delay]} {
      dict lappend reasons $name "bounded"
    }
    if {![dict exists $held $name]} {
      dict lappend reasons $name "no hold check"
    }
  }

  # output ports first, then pins by name
  set bounded 0
  set unheld 0
  set outside {}
  foreach name [lsort [dict keys $reasons]] {
    set found [lsort -unique [dict get $reasons $name]]
    incr bounded [expr {"bounded" in $found}]
    incr unheld [expr {"no hold check" in $found}]
    set pin [dict get $pins $name]
    if {[llength $found] == 0 || [named $pin]} {
      continue
    }
    set line "reset bounds: FAIL $reset to $name: [join $found {, }]"
    if {[$pin is_top_level_port]} {
      set outside [linsert $outside 0 $line]
    } else {
      lappend outside $line
    }
  }
  foreach line [lrange $outside 0 19] {
    puts $line
  }
  set ends [dict size $reasons]
  set outside [llength $outside]
  puts [format "reset bounds: %s, %d ends, %d bounded, %d without hold check, %d of them outside the named ends" \
    $reset $ends $bounded $unheld $outside]
  incr failures $outside
}

if {$failures > 0} {
  puts "reset bounds: FAIL $failures ends in [file tail $sdc]"
  exit 1
}
puts "reset bounds: pass, [file tail $sdc]"
