# strap gates
# Every feed-through arc passes one of these kit AND gates, whose strap input the cluster ties. Repair may resize,
# clone or buffer them but never merges one with other logic, so they stay free for sizing and are only counted here;
# the flat timing check proves that the tied straps still cut every loop.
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
