# core from the cell area after the scan swap
# The die is sized before the flops become scan flops, so each DFFHQN counts at the area of its SDFH twin.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFH$size$flavour]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# square on the row and site grid
# 0.54 um is two rows and ten sites, so both edges of the core land on the grid.
set utilization 0.56
set grid 0.54
set margin 1.08
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
puts [format "tile floorplan: cell area %.1f um2 after scan swap, core %.2f um, die %.2f um" $cell_area $core_side $die_side]
