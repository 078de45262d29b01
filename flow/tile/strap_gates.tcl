# strap gates
# Every feed-through arc passes one of these kit AND gates, whose strap input the cluster ties. They stay free for
# repair to size and buffer, so this count and the flat timing check, which fails on any loop that the tied straps do
# not cut, are what catch a gate that repair has removed or merged with other logic.
set strap_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_strap.u_cell [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
    lappend strap_gates [$inst getName]
  }
}
set expected_gates [expr {2 * 2 * 17 + 8 + 2}]
if {[llength $strap_gates] != $expected_gates} {
  error "found [llength $strap_gates] strap gates, expected $expected_gates"
}
puts "strap gates: [llength $strap_gates]"
