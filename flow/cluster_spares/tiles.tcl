source flow/cluster_spares/geometry.tcl

# tiles
# Tile r<row>c<column> goes to its row and column, all R0, so that every side's pins face the matching pins of
# the neighbour across a channel.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cgra_tile"} {
    continue
  }
  if {![regexp {^u_tile_r([01])c([0-3])$} [$inst getName] -> tile_row tile_column]} {
    error "cluster floorplan: tile [$inst getName] is not named by its row and column"
  }
  lassign [cluster::tile_origin $tile_row $tile_column] x y
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "cluster floorplan: $placed tiles placed, 8 expected"
}

# clock muxes
# The capture gate, the mode mux and the five group muxes are kept together beside the clk pin in the middle of the
# south band, so that the five group trees start from one place and the trunk before them stays short.
set block [ord::get_db_block]
set width 10.8
set x [expr {$cluster::die_width / 2 - $width / 2}]
set region [odb::dbRegion_create $block clock_muxes]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $x] 0 [ord::microns_to_dbu [expr {$x + $width}]] \
  [ord::microns_to_dbu $cluster::south_band]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {u_test_controller.u_capture_gate.* u_test_controller.u_mode_mux.* u_test_controller.u_shift_select
      u_test_controller.g_group*.u_group_mux.*} {
    if {[string match $pattern $name]} {
      $region addInst $inst
      incr members
    }
  }
}
if {$members != 14} {
  error "cluster floorplan: $members clock mux cells found, 14 expected"
}
