# die from the tile size
# The core is the whole die: bands, channels and tiles share one row grid, and supply enters from above.
source flow/cluster/geometry.tcl
set ::env(DIE_AREA) [list 0 0 $cluster::die_width $cluster::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "cluster floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $cluster::tile_width $cluster::tile_height \
  $cluster::die_width $cluster::die_height]
