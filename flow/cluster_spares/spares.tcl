# spare groups and revision cells after the first placement
# The floorplan's tie repair and the scan swap are done and the chains are stitched, so the groups' ties stay whole
# and their flops join no chain. Detailed placement then moves the placed cells off the fixed cells.
source flow/spares/groups.tcl
source flow/cluster_spares/geometry.tcl

set block [ord::get_db_block]

# legal places first
# Global placement leaves some cells over the tiles and past the row ends, so the groups and the reach are judged
# on a legalized placement; the flow's own detailed placement later moves cells off the fixed groups.
detailed_placement

# logic cells as the reach check counts them
# Buffers, ties, taps, fill and decaps are left out, as are the tiles, spares and revision cells.
proc logic_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB[0-9]|TIEHI|TIELO|TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]] || [string match *.u_revision_cells.* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# row extents of the bands and the horizontal channel, in um
# Rows across the whole die lie in the south band and the horizontal channel; the narrow ones at the west and east
# edges are the bands'.
set extents [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set y_min [ord::dbu_to_microns [$box yMin]]
  set y_max [ord::dbu_to_microns [$box yMax]]
  if {$x_max - $x_min > $cluster::die_width / 2} {
    set region [expr {$y_max <= $cluster::south_band ? "south" : "channel"}]
  } elseif {$x_min < $cluster::west_band} {
    set region west
  } else {
    set region east
  }
  if {![dict exists $extents $region]} {
    dict set extents $region [list $x_min $y_min $x_max $y_max]
  }
  lassign [dict get $extents $region] left bottom right top
  dict set extents $region [list [expr {min($left, $x_min)}] [expr {min($bottom, $y_min)}] \
    [expr {max($right, $x_max)}] [expr {max($top, $y_max)}]]
}
foreach region {west east south channel} {
  if {![dict exists $extents $region]} {
    error "cluster spares: no rows in the $region region"
  }
  puts [format "cluster spares: %s rows %.3f %.3f %.3f %.3f" $region {*}[dict get $extents $region]]
}

# band rows of one side, taken out and put back unchanged
proc take_rows {side} {
  set taken {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] > [ord::microns_to_dbu [expr {$cluster::die_width / 2}]]} {
      continue
    }
    if {($side eq "west") == ([$box xMin] < [ord::microns_to_dbu $cluster::west_band])} {
      lappend taken [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
  }
  return $taken
}

proc put_rows {taken} {
  foreach entry $taken {
    odb::dbRow_create [ord::get_db_block] {*}$entry
  }
}

# The group library counts rows as one to each height, while the cluster has a west and an east band row at most
# heights. The other side's band rows are therefore taken out while a group is placed, and put back unchanged.
# Hooks run within a proc, so the list of groups is global.
set ::spare_groups {}
proc create_group {group x y} {
  set taken [take_rows [expr {$x < $cluster::die_width / 2 ? "east" : "west"}]]
  set box [spare_group_create $group $x $y]
  put_rows $taken
  lappend ::spare_groups [list $group $box]
  puts [format "cluster spares: group %s at %.3f %.3f, box %.3f %.3f %.3f %.3f" $group $x $y {*}$box]
  return $box
}

# node 0's read multiplexer
# The cells of the cone before the D pins of the ring core's reply_data registers, three levels deep; their median
# place is the multiplexer's, since a few leaves of the cone reach far into the bands.
set level {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_controller\.u_ring_core\.reply_data\\?\[} [$inst getName]]} {
    lappend level $inst
  }
}
if {[llength $level] != 8} {
  error "cluster spares: [llength $level] reply_data registers found, 8 expected"
}
set cone {}
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach inst $level {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
          continue
        }
        if {[lsearch -exact $cone $driver] < 0} {
          lappend cone $driver
          lappend next $driver
        }
      }
    }
  }
  set level $next
}
set xs {}
set ys {}
foreach inst $cone {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set middle [expr {[llength $cone] / 2}]
set mux_x [ord::dbu_to_microns [lindex [lsort -integer $xs] $middle]]
set mux_y [ord::dbu_to_microns [lindex [lsort -integer $ys] $middle]]
puts [format "cluster spares: read multiplexer of %d cells at %.3f %.3f" [llength $cone] $mux_x $mux_y]

# group beside the read multiplexer, and the revision cells beside it
set box [create_group r00 $mux_x $mux_y]

# Each bit's pair sits side by side, bits 0 and 1 in the group's lower row and bits 2 and 3 in its upper row,
# starting at the group's east end and stepping past any fixed cell.
proc fixed_spans {row} {
  set row_box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  error "cluster spares: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

lassign $box group_left group_bottom group_right group_top
set revision_count 0
set row_y [ord::microns_to_dbu $group_bottom]
foreach bits {{0 1} {2 3}} {
  set row [row_at [ord::microns_to_dbu $group_right] $row_y]
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set spans [fixed_spans $row]
  set x [ord::microns_to_dbu $group_right]
  foreach bit $bits {
    foreach side {high low} {
      set inst [$block findInst u_ring_controller.u_ring_core.u_revision_cells.u_bit_${bit}_$side]
      if {$inst eq "NULL"} {
        error "cluster spares: no revision cell u_bit_${bit}_$side"
      }
      set width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $spans {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * \
              $site_width}]
            set moved 1
          }
        }
      }
      if {$x + $width > [$row_box xMax]} {
        error "cluster spares: no room for the revision cells east of r00"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend spans [list $x [expr {$x + $width}]]
      puts [format "cluster spares: revision cell %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $row_y]]
      incr x $width
      incr revision_count
    }
  }
  incr row_y [[$row getSite] getHeight]
}
if {$revision_count != 8} {
  error "cluster spares: $revision_count revision cells placed, 8 expected"
}

# south band, at most 18 um apart along the middle of its rows
lassign [dict get $extents south] left bottom right top
set count [expr {int(ceil(($right - $left) / 18.0 - 1e-9))}]
set pitch [expr {($right - $left) / $count}]
for {set index 0} {$index < $count} {incr index} {
  create_group [format s%02d $index] [expr {$left + ($index + 0.5) * $pitch}] [expr {($bottom + $top) / 2}]
}

# west and east bands, at most 16 um apart along the middle of their rows
foreach {region letter} {west w east e} {
  lassign [dict get $extents $region] left bottom right top
  set count [expr {int(ceil(($top - $bottom) / 16.0 - 1e-9))}]
  set pitch [expr {($top - $bottom) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    create_group [format $letter%02d $index] [expr {($left + $right) / 2}] [expr {$bottom + ($index + 0.5) * $pitch}]
  }
}

# horizontal channel, between the bands, in each slot of at most 16 um that holds logic cells
lassign [dict get $extents channel] left bottom right top
set left $cluster::west_band
set right [expr {$cluster::die_width - $cluster::east_band}]
set count [expr {int(ceil(($right - $left) / 16.0 - 1e-9))}]
set pitch [expr {($right - $left) / $count}]
set filled {}
foreach point [logic_points] {
  lassign $point name x y
  if {$x >= $left && $x < $right && $y >= $bottom && $y <= $top} {
    dict set filled [expr {int(($x - $left) / $pitch)}] 1
  }
}
set channel_groups 0
for {set index 0} {$index < $count} {incr index} {
  if {[dict exists $filled $index]} {
    create_group [format h%02d $channel_groups] [expr {$left + ($index + 0.5) * $pitch}] [expr {($bottom + $top) / 2}]
    incr channel_groups
  }
}

# reach
# Every logic cell must lie within 10 um, centre to centre, of a cell of a group. The groups are judged here at
# 9 um, since detailed placement and repair still move cells, and a cell beyond that gets a group of its own. The
# band grids' worst place is 8.8 um from a group cell.
proc spare_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $points
}

proc nearest_spare {x y spares} {
  set best 1e9
  foreach spare $spares {
    set distance [expr {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc region_letter {x y} {
  if {$x < $cluster::west_band} {
    return w
  }
  if {$x > $cluster::die_width - $cluster::east_band} {
    return e
  }
  if {$y < $cluster::south_band} {
    return s
  }
  if {$y < $cluster::south_band + $cluster::tile_pitch_y && $y > $cluster::south_band + $cluster::tile_height} {
    return h
  }
  return v
}

set reach_margin 9.0
set logic [logic_points]
set spares [spare_points]
set added 0
foreach point $logic {
  lassign $point name x y
  if {[nearest_spare $x $y $spares] <= $reach_margin} {
    continue
  }
  set letter [region_letter $x $y]
  set used [llength [lsearch -all -regexp [lmap entry $::spare_groups {lindex $entry 0}] "^$letter"]]
  create_group [format $letter%02d $used] $x $y
  set spares [spare_points]
  incr added
}
set worst 0.0
foreach point $logic {
  lassign $point name x y
  set distance [nearest_spare $x $y $spares]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
}
puts [format "cluster spares: %d groups (%d in the channel, %d for the reach), %d logic cells, the farthest %s at %.2f um" \
  [llength $::spare_groups] $channel_groups $added [llength $logic] $worst_name $worst]

global_connect
