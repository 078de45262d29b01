source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router tracks every net that changes from here on.
global_route -start_incremental

# netlist queries
proc instance_named {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "eco1: no instance $name"
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] has no signal output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the register or gate that a net carries, through buffers and inverters, with the inversions counted
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      return [list $inst $inverted]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

# gates between a register's data pin and the registers and ports behind it
proc fan_in_cone {pin} {
  set cone {}
  set pending [list [$pin getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [dict exists $cone $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach input [signal_inputs $inst] {
      lappend pending [$input getNet]
    }
  }
  dict keys $cone
}

# gate inputs in a cone that carry a given register, each with its polarity
proc pins_carrying {cone register} {
  set found {}
  foreach inst $cone {
    if {[is_repeater $inst]} {
      continue
    }
    foreach input [signal_inputs $inst] {
      lassign [source_of [$input getNet]] source inverted
      if {$source eq $register} {
        lappend found [list $input $inverted]
      }
    }
  }
  return $found
}

# registers and ports that a gate output reaches
proc endpoints_of {inst} {
  set ends {}
  set seen {}
  set pending [list [[output_of $inst] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
      } elseif {![dict exists $seen $load]} {
        dict set seen $load 1
        lappend pending [[output_of $load] getNet]
      }
    }
  }
  dict keys $ends
}

# the changed register and the old source of its status bit
set core u_ring_controller.u_ring_core
set reply_register [instance_named "$core.reply_data\[2\]\$_DFFE_PP_"]
set clear_register [instance_named "$core.clear\$_DFFE_PP_"]
set reply_data_pin [$reply_register findITerm D]
set reply_cone [fan_in_cone $reply_data_pin]
set clear_pins [pins_carrying $reply_cone $clear_register]
if {[llength $clear_pins] != 1} {
  error "eco1: clear reaches reply_data\[2\] at [llength $clear_pins] gate inputs, expected one"
}
lassign [lindex $clear_pins 0] status_pin status_inverted
set status_gate [$status_pin getInst]
set old_status_net [$status_pin getNet]
set reaches [endpoints_of $status_gate]
if {$reaches ne [list "[$reply_register getName]/D"]} {
  error "eco1: [$status_gate getName] also reaches $reaches"
}
puts "eco1: status bit 2 enters [$status_gate getName]/[[$status_pin getMTerm] getName] on\
  [$old_status_net getName], inverted $status_inverted"

# the idle flops as the array idle reads them
set idle_register [instance_named "$core.idle_history\[0\]\$_DFF_P_"]
set idle_cone [fan_in_cone [$idle_register findITerm D]]
set taps {}
foreach unit {u_ingress_0.u_splitter u_ingress_1.u_splitter u_egress_0.u_packer u_egress_1.u_packer} {
  set register [instance_named "$unit.idle\$_DFF_P_"]
  set pins [pins_carrying $idle_cone $register]
  if {[llength $pins] != 1} {
    error "eco1: $unit idle reaches the array idle at [llength $pins] gate inputs, expected one"
  }
  lassign [lindex $pins 0] tap inverted
  lappend taps [list [$tap getNet] $inverted [$tap getInst]]
  puts "eco1: $unit idle taken from [[$tap getNet] getName] at [[$tap getInst] getName], inverted $inverted"
}

# new gates
# half_word_held is the OR of the four busy signals, the complement of each idle flop. The old status pin saw
# clear with the inversion found above, so it now takes half_word_held with the same inversion.
proc new_instance {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed_nets $net
  return $net
}

set added {}
set changed_nets {}
set tap_gate [lindex $taps 0 2]
lassign [$tap_gate getLocation] x y
set busy_inputs {}
set index 0
foreach tap $taps {
  lassign $tap net inverted
  lappend changed_nets $net
  if {$inverted} {
    lappend busy_inputs $net
  } else {
    set inverter [new_instance INVx1_ASAP7_75t_R eco1_busy_inverter_$index $x $y]
    [$inverter findITerm A] connect $net
    set busy [new_net eco1_busy_$index]
    [$inverter findITerm Y] connect $busy
    lappend busy_inputs $busy
  }
  incr index
}

set held_gate [new_instance OR4x1_ASAP7_75t_R eco1_half_word_held_gate $x $y]
foreach pin {A B C D} net $busy_inputs {
  [$held_gate findITerm $pin] connect $net
}
set held [new_net eco1_half_word_held]
[$held_gate findITerm Y] connect $held

if {$status_inverted} {
  set inverter [new_instance INVx1_ASAP7_75t_R eco1_half_word_held_inverter $x $y]
  [$inverter findITerm A] connect $held
  set status_net [new_net eco1_half_word_held_n]
  [$inverter findITerm Y] connect $status_net
} else {
  set status_net $held
}

$status_pin disconnect
$status_pin connect $status_net
lappend changed_nets $old_status_net

# cells that the change leaves without a load
set removed {}
set candidate [driver_of $old_status_net]
while {$candidate ne "" && [llength [$old_status_net getITerms]] == 1 && [llength [$old_status_net getBTerms]] == 0} {
  set inst [$candidate getInst]
  lappend removed [$inst getName]
  set input_net [[lindex [signal_inputs $inst] 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old_status_net
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $old_status_net]
  set old_status_net $input_net
  lappend changed_nets $old_status_net
  set candidate [driver_of $old_status_net]
}
puts "eco1: removed [llength $removed] cells: $removed"

# placement
# The new gates go into the nearest run of fill cells in which no other net has an M2 wire over them, so that the
# router can reach their pins without moving a wire of the release. Only the fill cells under them are removed, and
# no other cell of the start database moves.
set search 15000
set clearance 54
set open_nets [concat $changed_nets]
set blockages {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $open_nets $net] >= 0} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $x - $search || [$box xMin] > $x + $search || [$box yMax] < $y - $search || [$box yMin] > $y + $search} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
      lappend blockages [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc is_fill {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match DECAP* [$master getName]]}
}

# runs of abutting fill cells near the fan-in, row by row
set fill_by_row {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] fill_x fill_y
  if {abs($fill_x - $x) < $search && abs($fill_y - $y) < $search} {
    dict lappend fill_by_row $fill_y [list $fill_x $inst]
  }
}

set width 0
foreach inst $added {
  incr width [[$inst getMaster] getWidth]
}
set height [[[lindex $added 0] getMaster] getHeight]

set best {}
dict for {row_y cells} $fill_by_row {
  set cells [lsort -integer -index 0 $cells]
  set run {}
  set run_end ""
  foreach cell [concat $cells [list {"" ""}]] {
    lassign $cell fill_x inst
    if {$inst ne "" && ($run_end eq "" || $fill_x == $run_end)} {
      lappend run $inst
      set run_end [[$inst getBBox] xMax]
      continue
    }
    if {[llength $run]} {
      set run_x [lindex [[lindex $run 0] getLocation] 0]
      set last_x [expr {$run_end - $width}]
      for {set site_x $run_x} {$site_x <= $last_x} {incr site_x 54} {
        set free 1
        foreach blockage $blockages {
          lassign $blockage low_x low_y high_x high_y
          if {$high_x > $site_x - $clearance && $low_x < $site_x + $width + $clearance &&
              $high_y > $row_y && $low_y < $row_y + $height} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x $row_y $run]
          }
          break
        }
      }
    }
    set run [expr {$inst eq "" ? {} : [list $inst]}]
    set run_end [expr {$inst eq "" ? "" : [[$inst getBBox] xMax]}]
  }
}
if {$best eq ""} {
  error "eco1: no run of fill cells within [expr {$search / 1000.0}] um is free of M2 wires"
}
lassign $best distance site_x row_y run

set orient [[lindex $run 0] getOrient]
set removed_fill 0
foreach inst $run {
  lassign [$inst getLocation] fill_x
  if {[[$inst getBBox] xMax] > $site_x && $fill_x < $site_x + $width} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco1: $removed_fill fill cells removed under the new gates"

set cell_x $site_x
foreach inst $added {
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  incr cell_x [[$inst getMaster] getWidth]
  puts "eco1: placed [$inst getName] [[$inst getMaster] getName] at [expr {[lindex [$inst getLocation] 0] / 1000.0}]\
    [expr {$row_y / 1000.0}] $orient, [expr {$distance / 1000.0}] um from [$tap_gate getName]"
}
check_placement -verbose

# timing through the new gates, from placement
# The change needs no repair while both checks have slack here, and the script stops otherwise.
estimate_parasitics -placement
report_checks -through [$held_gate getName]/Y -format full_clock_expanded -digits 1
report_checks -through [$held_gate getName]/Y -path_delay min -digits 1
foreach delay {max min} {
  set path [lindex [find_timing_paths -through [get_pins [$held_gate getName]/Y] -path_delay $delay] 0]
  if {$path eq "" || [get_property $path slack] < 0} {
    error "eco1: the $delay path through [$held_gate getName] has no slack and needs a repair"
  }
}

# routing of the changed nets
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  error "eco1: unrouted nets after detailed routing"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

puts "eco1: nets rerouted [llength $changed_nets]: [lmap net $changed_nets {$net getName}]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
