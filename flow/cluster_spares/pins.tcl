source flow/cluster_spares/geometry.tcl
set block [ord::get_db_block]

# layers and spacing
# Pins on the west and east edges run across on M4, those on the south edge upright on M5.
set across_layer M4
set upright_layer M5
set tracks_between_pins 8

proc port_names {pattern} {
  set names [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
  set found [lsearch -all -inline -regexp $names "^($pattern)(\\\[\[0-9\]+\\\])?\$"]
  if {![llength $found]} {
    error "cluster pins: no port matches $pattern"
  }
  return $found
}

# centre of the named pins of a placed tile, in um along one axis
proc tile_pin_centre {tile_row tile_column axis pins} {
  set master [[ord::get_db] findMaster cgra_tile]
  lassign [cluster::tile_origin $tile_row $tile_column] x y
  set sum 0.0
  foreach pin $pins {
    set box [[$master findMTerm $pin] getBBox]
    if {$axis eq "x"} {
      set sum [expr {$sum + $x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    } else {
      set sum [expr {$sum + $y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
  }
  expr {$sum / [llength $pins]}
}

# track positions of a layer across one axis, in dbu
proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# one edge's pin groups, each centred on its target as far as the groups before it allow
# Groups are taken in the order of their targets and packed along the edge, a group's pins spacing tracks apart.
proc place_edge {edge layer spacing groups} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set tracks [track_positions $layer $axis]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set limit [expr {[llength $tracks] - 1}]
  set next_free 0
  foreach group [lsort -real -index 0 $groups] {
    lassign $group target names
    set span [expr {([llength $names] - 1) * $spacing}]
    set start [expr {round(([ord::microns_to_dbu $target] - $first) / double($pitch)) - $span / 2}]
    set start [expr {max($start, $next_free)}]
    if {$start + $span > $limit} {
      error "cluster pins: the $edge edge has no room for [lindex $names 0] and the pins after it"
    }
    foreach name $names {
      set position [ord::dbu_to_microns [lindex $tracks $start]]
      switch $edge {
        west { set location [list 0 $position] }
        east { set location [list $cluster::die_width $position] }
        south { set location [list $position 0] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr start $spacing
    }
    set next_free [expr {$start + $spacing}]
  }
}

# stream pins
# Ingress port p feeds track 0 of the west side of tile r<p>c0, and egress port p drains track 0 of the east side
# of tile r<p>c3, so each port's pins are centred on those tile pins, with the FIFO between them.
set track_pins {w_in_valid[0] w_in_ready[0]}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend track_pins "w_in_data\[$bit\]"
}
set west_groups {}
set east_groups {}
foreach port {0 1} {
  set ingress [port_names "s${port}_axis_tdata|s${port}_axis_tvalid|s${port}_axis_tready"]
  set egress [port_names "m${port}_axis_tdata|m${port}_axis_tvalid|m${port}_axis_tready"]
  lappend west_groups [list [tile_pin_centre $port 0 y $track_pins] $ingress]
  lappend east_groups [list [tile_pin_centre $port 3 y [string map {w_in_ e_out_} $track_pins]] $egress]
}
place_edge west $across_layer $tracks_between_pins $west_groups
place_edge east $across_layer $tracks_between_pins $east_groups

# scan chains
# Chains of group g (1 to 4) enter tile r0c(g-1) and leave tile r1c(g-1), so their inputs sit under the tile's
# scan inputs and their outputs under its scan outputs, beside the channel that brings them down. The chains of
# group 0 start and end by the test controller.
set tile_master [[ord::get_db] findMaster cgra_tile]
set tile_scan_in [lsort -dictionary [lsearch -all -inline [lmap term [$tile_master getMTerms] {$term getName}] scan_in*]]
set tile_chains [llength $tile_scan_in]
set tile_scan_out [string map {scan_in scan_out} $tile_scan_in]
set scan_inputs [port_names scan_in]
set scan_outputs [port_names scan_out]
set south_groups {}
for {set group 1} {$group <= 4} {incr group} {
  set chains [lrange $scan_inputs [expr {($group - 1) * $tile_chains}] [expr {$group * $tile_chains - 1}]]
  lappend south_groups [list [tile_pin_centre 0 [expr {$group - 1}] x $tile_scan_in] $chains]
  set chains [lrange $scan_outputs [expr {($group - 1) * $tile_chains}] [expr {$group * $tile_chains - 1}]]
  lappend south_groups [list [tile_pin_centre 0 [expr {$group - 1}] x $tile_scan_out] $chains]
}

# ring pins
# The ring controller sends to tile r0c0 and hears from tile r1c0, so the ring pins sit under column 0's ring pins.
set ring [port_names "ring_rst_n|ring_clk|ring_in_valid|ring_in|ring_out_valid|ring_out"]
lappend south_groups [list [tile_pin_centre 0 0 x {cfg_in_valid cfg_out_valid}] $ring]

# clock, reset and test pins
# The test controller sits mid-way along the south band, so that the five group clocks it makes reach their
# columns over similar distances.
set test [concat {clk rst_n test_mode scan_en} [port_names {scan_clk_[0-4]}] \
  [lrange $scan_inputs [expr {4 * $tile_chains}] end] [lrange $scan_outputs [expr {4 * $tile_chains}] end]]
lappend south_groups [list [expr {$cluster::die_width / 2}] $test]
place_edge south $upright_layer $tracks_between_pins $south_groups

# every port placed
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "cluster pins: port [$term getName] has no place"
  }
}
