set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $env(DEF_FILE)

# spare groups marked
# The picture is drawn without a window, where nothing can be highlighted, so each group gets a box of obstruction
# on M7, which the tile leaves empty and which is drawn above its layers. The database is not written back.
set block [ord::get_db_block]
set marker [[ord::get_db_tech] findLayer M7]
set margin [ord::microns_to_dbu 0.5]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z][0-9]{2})_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    if {![dict exists $boxes $group]} {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $group] x0 y0 x1 y1
    dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $marker [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]
}
puts "picture: [dict size $boxes] spare groups marked"

# The committed picture takes a coarser resolution.
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $env(IMAGE)
