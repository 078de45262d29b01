namespace eval cluster {
  # tile size
  set tile_master [[ord::get_db] findMaster cgra_tile]
  if {$tile_master eq "NULL"} {
    error "cluster floorplan: no cgra_tile view is loaded"
  }
  variable tile_width [ord::dbu_to_microns [$tile_master getWidth]]
  variable tile_height [ord::dbu_to_microns [$tile_master getHeight]]

  # placement grid
  # Every tile corner lands on a site (0.054 um) and an M5 track (0.048 um) across, and on a row (0.27 um) and an M4
  # track (0.048 um) up, so that the rows line up with the tiles and every tile pin lies on a track of the cluster.
  variable grid_x 0.432
  variable grid_y 2.16
  proc snap_up {value grid} {
    expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
  }
  proc snap_down {value grid} {
    expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
  }

  # bands and channels
  # The channels take the widest pitch on the grid that keeps them within CLUSTER_CHANNEL.
  variable west_band [snap_up $::env(CLUSTER_WEST_BAND) $grid_x]
  variable east_band [snap_up $::env(CLUSTER_EAST_BAND) 0.054]
  variable south_band [snap_up $::env(CLUSTER_SOUTH_BAND) $grid_y]
  variable north_band [snap_up $::env(CLUSTER_NORTH_BAND) 0.27]
  variable tile_pitch_x [snap_down [expr {$tile_width + $::env(CLUSTER_CHANNEL)}] $grid_x]
  variable tile_pitch_y [snap_down [expr {$tile_height + $::env(CLUSTER_CHANNEL)}] $grid_y]

  # die
  variable die_width [expr {$west_band + 3 * $tile_pitch_x + [snap_up $tile_width 0.054] + $east_band}]
  variable die_height [expr {$south_band + $tile_pitch_y + [snap_up $tile_height 0.27] + $north_band}]

  # lower left corner of tile r<row>c<column>
  proc tile_origin {tile_row tile_column} {
    variable west_band
    variable south_band
    variable tile_pitch_x
    variable tile_pitch_y
    list [expr {$west_band + $tile_column * $tile_pitch_x}] [expr {$south_band + $tile_row * $tile_pitch_y}]
  }
}
