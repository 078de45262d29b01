# strap gates
# Every feed-through arc passes one of these kit AND gates, whose strap input the cluster ties. Repair must keep each
# of them as a gate of its own, or a tied strap no longer holds the arc constant at the tile's pins.
set strap_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_strap.u_cell [$inst getName]]} {
    lappend strap_gates [$inst getName]
  }
}
set expected_gates [expr {2 * 2 * 17 + 8 + 2}]
if {[llength $strap_gates] != $expected_gates} {
  error "found [llength $strap_gates] strap gates, expected $expected_gates"
}
set_dont_touch [get_cells $strap_gates]
puts "strap gates kept: [llength $strap_gates]"

source flow/tile/scan_swap.tcl
