# trial metal-only change, not released
# One spare group's two inverters go in series in front of the load of a data net beside the core centre, so the
# function is unchanged and the router has to reach a spare in the tile's most crowded area. The net is the two-pin
# net within trial_radius of the centre with the most setup slack, and the group is the one nearest its load. Only
# connections change; every cell keeps its master and place.
set trial_radius 3.0
set trial_min_slack 150.0

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
read_db $env(TRIAL_START)
set ::clock_tree_built 1
source $env(TILE_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $env(TRIAL_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

proc trial_distance {inst x y} {
  set box [$inst getBBox]
  expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / [ord::microns_to_dbu 1.0]}
}

# candidate nets: one driver and one data load, both near the centre
set best {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
      || [string match spare_* [$net getName]] || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver {}
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set load_inst [$load getInst]
  set driver_inst [$driver getInst]
  if {[lsearch -exact {CLK SE SI} [[$load getMTerm] getName]] >= 0 || [string match ICG* [[$load_inst getMaster] getName]]
      || [string match TIE* [[$driver_inst getMaster] getName]]} {
    continue
  }
  if {[trial_distance $load_inst $centre_x $centre_y] > $trial_radius
      || [trial_distance $driver_inst $centre_x $centre_y] > $trial_radius} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$load_inst getName]]/[[$load getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack < $trial_min_slack} {
    continue
  }
  if {$best eq "" || $slack > [lindex $best 0]} {
    set best [list $slack $net $driver $load]
  }
}
if {$best eq ""} {
  error "trial eco: no net within $trial_radius um of the centre with $trial_min_slack ps of setup slack"
}
lassign $best slack net driver load
set load_inst [$load getInst]
puts [format "trial eco: net %s, from %s/%s to %s/%s, setup slack %.1f ps, load %.2f um from the centre" \
  [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] [$load_inst getName] \
  [[$load getMTerm] getName] $slack [trial_distance $load_inst $centre_x $centre_y]]

# nearest whole group
set group {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z][0-9]{2})_inv_0$} [$inst getName] -> token]} {
    set distance [trial_distance $inst [expr {([[$load_inst getBBox] xMin] + [[$load_inst getBBox] xMax]) / 2.0}] \
      [expr {([[$load_inst getBBox] yMin] + [[$load_inst getBBox] yMax]) / 2.0}]]
    if {$group eq "" || $distance < [lindex $group 1]} {
      set group [list $token $distance]
    }
  }
}
lassign $group token distance
set first [$block findInst spare_${token}_inv_0]
set second [$block findInst spare_${token}_inv_1]
set low [$block findNet spare_${token}_low]
puts [format "trial eco: group %s, %.2f um from the load" $token $distance]

# routing set-up as in the flow
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
global_route -start_incremental

# reconnect
# The spares and their tie net are dont_touch, which bars new connections; it is lifted for the edit and set again.
foreach object [list $first $second $low] {
  $object setDoNotTouch 0
}
set inverted [odb::dbNet_create $block trial_${token}_inverted]
set restored [odb::dbNet_create $block trial_${token}_restored]
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] disconnect
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
$load disconnect
$load connect $restored
foreach object [list $first $second $low] {
  $object setDoNotTouch 1
}

# wires of the touched nets
# The tie net loses two pins, so its wire would short the inverters' inputs; it is routed again with the net.
set touched [list $net $low $inverted $restored]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial eco: [llength $touched] nets routed again: [join [lmap touched_net $touched {$touched_net getName}] {, }]"
global_route -end_incremental
detailed_route -output_drc $env(TRIAL_DRC) -droute_end_iter 64 -verbose 1
write_db $env(TRIAL_RESULT)
