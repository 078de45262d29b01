set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# layers and spacing
# Pins on the east and west edges run across on M4, those on the north and south edges upright on M5.
set across_layer M4
set upright_layer M5
set tracks_between_pins 8

# switch pins of one side, track by track
# Each entry pairs a west or south pin with the east or north pin that faces the same neighbour wire, so that a
# tile's east out bit i lies at the height of its east neighbour's west in bit i (and likewise north and south).
proc side_pairs {near far} {
  set pairs {}
  foreach track {0 1} {
    foreach {direction opposite} {in out out in} {
      for {set bit [expr {16 * $track}]} {$bit < 16 * ($track + 1)} {incr bit} {
        lappend pairs [list ${near}_${direction}_data\[$bit\] ${far}_${opposite}_data\[$bit\]]
      }
      lappend pairs [list ${near}_${direction}_valid\[$track\] ${far}_${opposite}_valid\[$track\]]
      lappend pairs [list ${near}_${direction}_ready\[$track\] ${far}_${opposite}_ready\[$track\]]
    }
  }
  return $pairs
}

# pin positions: every n-th track, centred on the edge
proc edge_slots {layer axis count spacing} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set middle [expr {[llength $positions] / 2}]
  set first [expr {$middle - ($count - 1) * $spacing / 2}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [ord::dbu_to_microns [lindex $positions [expr {$first + $index * $spacing}]]]
  }
  return $slots
}

proc place_port {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "tile pins: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# east and west
set pairs [side_pairs w e]
foreach pair $pairs y [edge_slots $across_layer y [llength $pairs] $tracks_between_pins] {
  place_port [lindex $pair 0] $across_layer 0 $y
  place_port [lindex $pair 1] $across_layer $die_width $y
}

# south control pins
# Clock, reset, ring, clear, straps, idle and scan sit beside the south switch pins: inputs on the west of them
# with the clock nearest the middle, outputs on the east.
set control_inputs {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {[regexp {^(scan_in|cfg_in)\[} $port]} {
    lappend control_inputs $port
  }
}
set control_inputs [concat $control_inputs {scan_en cfg_in_valid edge_west edge_east clear rst_n clk}]
set control_outputs {idle cfg_out_valid}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {[regexp {^(cfg_out|scan_out)\[} $port]} {
    lappend control_outputs $port
  }
}

# north and south
set pairs [side_pairs s n]
set south [concat $control_inputs $pairs $control_outputs]
foreach entry $south x [edge_slots $upright_layer x [llength $south] $tracks_between_pins] {
  if {[llength $entry] == 2} {
    place_port [lindex $entry 0] $upright_layer $x 0
    place_port [lindex $entry 1] $upright_layer $x $die_height
  } else {
    place_port $entry $upright_layer $x 0
  }
}

# every port placed
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "tile pins: port [$term getName] has no place"
  }
}
