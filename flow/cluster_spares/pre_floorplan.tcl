# die of release 2.0
# The core is the whole die: bands, channels and tiles share one row grid, and supply enters from above.
source flow/cluster_spares/geometry.tcl
set ::env(DIE_AREA) [list 0 0 $cluster::die_width $cluster::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "cluster floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $cluster::tile_width $cluster::tile_height \
  $cluster::die_width $cluster::die_height]

# revision cells
# The floorplan's dead-logic sweep would take the unused cell of each pair, and its tie-fanout repair would give
# each load a new tie cell and remove the kept one, so the eight cells are dont_touch from here on.
set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ring_controller.u_ring_core.u_revision_cells.u_bit_* [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 8} {
  error "cluster floorplan: [llength $revision_cells] revision cells found, 8 expected"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  puts "cluster floorplan: revision cell [$inst getName] ([[$inst getMaster] getName]) dont_touch"
}
