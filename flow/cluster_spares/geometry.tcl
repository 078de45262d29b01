namespace eval cluster {
  # tile size
  # Release 2.1 keeps release 2.0's outline, so the tile must still be 68.58 um square.
  set tile_master [[ord::get_db] findMaster cgra_tile]
  if {$tile_master eq "NULL"} {
    error "cluster floorplan: no cgra_tile view is loaded"
  }
  variable tile_width [ord::dbu_to_microns [$tile_master getWidth]]
  variable tile_height [ord::dbu_to_microns [$tile_master getHeight]]
  if {abs($tile_width - 68.58) > 1e-6 || abs($tile_height - 68.58) > 1e-6} {
    error "cluster floorplan: the tile is $tile_width x $tile_height um, release 2.0's outline needs 68.58 um"
  }

  # release 2.0's bands, channels and die in um
  # These are the figures of the compact cluster's final layout, set here rather than derived from the tile again.
  variable west_band 13.392
  variable east_band 13.392
  variable south_band 8.64
  variable north_band 2.7
  variable tile_pitch_x 78.192
  variable tile_pitch_y 77.76
  variable die_width 329.94
  variable die_height 157.68

  # lower left corner of tile r<row>c<column>
  proc tile_origin {tile_row tile_column} {
    variable west_band
    variable south_band
    variable tile_pitch_x
    variable tile_pitch_y
    list [expr {$west_band + $tile_column * $tile_pitch_x}] [expr {$south_band + $tile_row * $tile_pitch_y}]
  }
}
