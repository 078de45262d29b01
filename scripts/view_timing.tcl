# port timing of a level at one corner, from its routed netlist or from its timing view
# Both sessions use the same plain constraints: an ideal clock edge at the clock pin, no input slew, the same load,
# input and output delays of zero on the ports that are compared, no uncertainty, and the level's derate on cell and
# net delays, as a block that reads the view applies it. A port's figures are then its Liberty arcs as the timer
# reads them, in either session.
proc fail {text} {
  puts "view_timing: FAIL $text"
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

set source [setting VIEW_SOURCE]
set corner [setting VIEW_CORNER]
set platform [setting VIEW_PLATFORM]
set top [setting VIEW_TOP]
set load [setting VIEW_LOAD]
set output [setting VIEW_OUTPUT]

# kit cells of the corner
foreach flavour {RVT LVT SLVT} {
  set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]
  if {![llength $found]} {
    fail "no $flavour library for corner $corner"
  }
  foreach library $found {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
# views of the hardened blocks inside the level
set kit_libraries [get_libs *]
foreach library [split [expr {[info exists env(VIEW_EXTRA_LIBERTY)] ? $env(VIEW_EXTRA_LIBERTY) : ""}]] {
  read_liberty [readable $library]
}
set block_cells {}
foreach library [get_libs *] {
  if {[lsearch -exact $kit_libraries $library] < 0} {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
      lappend block_cells [get_name $cell]
    }
  }
}

if {$source eq "layout"} {
  read_verilog [readable [setting VIEW_NETLIST]]
  link_design $top
  # Only a test case may go without parasitics, and it says so.
  if {[setting VIEW_SPEF] ne "none"} {
    read_spef [readable $env(VIEW_SPEF)]
  }
} elseif {$source eq "view"} {
  read_liberty [readable [setting VIEW_LIBERTY]]
  read_verilog [readable [setting VIEW_WRAPPER]]
  link_design ${top}_view
} else {
  fail "VIEW_SOURCE is $source, not layout or view"
}

# A figure is empty where no constrained path reaches the port.
proc figure {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# plain constraints
# VIEW_CLOCKS pairs each clock port with its period, and VIEW_PORTS pairs each port pattern with its clock.
set periods [setting VIEW_CLOCKS]
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]

foreach port [expr {[info exists env(VIEW_HELD_LOW)] ? $env(VIEW_HELD_LOW) : ""}] {
  set_case_analysis 0 [get_ports $port]
}

# clock insertion at the registers of each clock, in the layout only
# A register counts for a clock that arrives at it under the case analysis, since all_registers also lists the
# registers that the clock reaches only through a mux held to the other clock. A hardened block's clock pin is
# written with its slew, so that the comparison can add the block's own insertion from its view. These figures are
# taken before the derate, like the view's clock tree paths.
set insertion_rows {}
if {$source eq "layout"} {
  foreach {clock period} $periods {
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      set late [figure [get_property $pin arrival_max_rise]]
      set early [figure [get_property $pin arrival_min_rise]]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[lsearch -exact $block_cells $cell] >= 0} {
        set slew_late [figure [get_property $pin slew_max_rise]]
        set slew_early [figure [get_property $pin slew_min_rise]]
        lappend insertion_rows [format "%s\tblock_clock\t%s\t%s\t%s\t%s\t%s\t%s" [get_full_name $pin] $late $early \
          $slew_late $slew_early $cell $clock]
        continue
      }
      if {$late ne "" && ($latest eq "" || $late > $latest)} {
        set latest $late
      }
      if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
        set earliest $early
      }
    }
    if {$latest eq ""} {
      fail "$clock reaches no register"
    }
    lappend insertion_rows [format "%s\tinsertion\t%s\t%s\t\t\t\t%s" $clock $latest $earliest $clock]
  }
}

# derate
set derate [expr {[setting VIEW_DERATE_PERCENT] / 100.0}]
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]

set inputs {}
set outputs {}
foreach {clock pattern} [setting VIEW_PORTS] {
  if {![dict exists $periods $clock]} {
    fail "VIEW_PORTS names $clock, which VIEW_CLOCKS does not define"
  }
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      lappend inputs [list $port $clock]
    } else {
      set_output_delay 0 -clock $clock $port
      lappend outputs [list $port $clock]
    }
  }
}

# figures by port
set stream [open $output w]
puts $stream "port\tdirection\tlate\tearly\tslew_late\tslew_early\tcell\tclock"
foreach entry $inputs {
  lassign $entry port clock
  set period [dict get $periods $clock]
  set setup [figure [get_property $port slack_max]]
  set hold [figure [get_property $port slack_min]]
  puts $stream [format "%s\tinput\t%s\t%s\t\t\t\t%s" [get_full_name $port] \
    [expr {$setup eq "" ? "" : $period - $setup}] [expr {$hold eq "" ? "" : -$hold}] $clock]
}
foreach entry $outputs {
  lassign $entry port clock
  set period [dict get $periods $clock]
  set setup [figure [get_property $port slack_max]]
  set hold [figure [get_property $port slack_min]]
  puts $stream [format "%s\toutput\t%s\t%s\t\t\t\t%s" [get_full_name $port] \
    [expr {$setup eq "" ? "" : $period - $setup}] [expr {$hold eq "" ? "" : $hold}] $clock]
}

foreach row $insertion_rows {
  puts $stream $row
}
close $stream
puts "view_timing: $source $corner, [llength $inputs] inputs and [llength $outputs] outputs written to $output"
