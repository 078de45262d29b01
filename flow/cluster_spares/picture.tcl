set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $env(CLUSTER_TILE_LEF)
read_def $env(DEF_FILE)

# spare groups marked
# A batch session draws no highlight or label, so the session's copy of the layout gets a frame on M9 around each
# group, 2.5 um outside its cells, which the picture shows over everything else. The frame of r00 takes in the
# revision cells.
set boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match *.u_revision_cells.* $name]} {
    set group r00
  } elseif {![regexp {^spare_([a-z][0-9]{2})_} $name -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $boxes $group]} {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $boxes $group] x_min y_min x_max y_max
  dict set boxes $group [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
    [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
}
set margin [ord::microns_to_dbu 2.5]
set width [ord::microns_to_dbu 0.8]
set layer [[ord::get_db_tech] findLayer M9]
set net [odb::dbNet_create [ord::get_db_block] spare_marks]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
dict for {group box} $boxes {
  lassign $box x_min y_min x_max y_max
  set left [expr {$x_min - $margin}]
  set bottom [expr {$y_min - $margin}]
  set right [expr {$x_max + $margin}]
  set top [expr {$y_max + $margin}]
  foreach edge [list [list $left $bottom $right [expr {$bottom + $width}]] [list $left [expr {$top - $width}] $right $top] \
      [list $left $bottom [expr {$left + $width}] $top] [list [expr {$right - $width}] $bottom $right $top]] {
    odb::dbSBox_create $wire $layer {*}$edge STRIPE
  }
}
puts "cluster picture: [dict size $boxes] spare groups marked"

# cells and tiles without the supply mesh, which would cover them
# The committed picture takes a coarser resolution.
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(IMAGE)
