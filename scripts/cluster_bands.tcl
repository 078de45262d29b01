set passed 0
set failed 0

proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $text"
  } else {
    incr failed
    puts "FAIL: $text"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# inputs
foreach name {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 "$name is not set"
    finish
  }
}
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
  if {![file readable $file]} {
    result 0 "cannot read $file"
    finish
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  result 0 "cannot read $::env(CHECK_DEF): $message"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]

# floors of the specification's Floorplan, Cluster
# The tap-cell script removes rows under 8 um wide; the clock multiplexers' region needs rows for its cells with room
# to spare; every band needs an M7 strap of each supply net over its rows (across them, and along at least half of
# their span), so that no cell reaches M7 only through the thin M5 straps.
set row_width_floor 8.0
set region_fill_limit 50.0
set grid_x 0.432
set grid_y 2.16

# tiles and band edges
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    lappend tiles $inst
  }
}
result [expr {[llength $tiles] == 8}] "[llength $tiles] tiles found, 8 expected"
if {[llength $tiles] != 8} {
  finish
}
set west_edge [$die xMax]
set east_edge [$die xMin]
set south_edge [$die yMax]
set north_edge [$die yMin]
set off_grid {}
foreach inst $tiles {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
  foreach {value grid} [list [$box xMin] $grid_x [$box yMin] $grid_y] {
    set steps [expr {[microns $value] / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      lappend off_grid "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]]"
      break
    }
  }
}
foreach fault $off_grid {
  puts "  $fault"
}
result [expr {![llength $off_grid]}] "tile origins on the $grid_x x $grid_y um grid ([llength $off_grid] off it)"

proc band_of {x y} {
  global west_edge east_edge south_edge north_edge
  if {$x <= $west_edge} {
    return west
  }
  if {$x >= $east_edge} {
    return east
  }
  if {$y <= $south_edge} {
    return south
  }
  if {$y >= $north_edge} {
    return north
  }
  return channel
}

set bands {west east south north}
set widths [dict create west [microns [expr {$west_edge - [$die xMin]}]] east [microns [expr {[$die xMax] - $east_edge}]] \
  south [microns [expr {$south_edge - [$die yMin]}]] north [microns [expr {[$die yMax] - $north_edge}]]]

# rows of each band
# A row belongs to the band that holds its whole box: west and east rows by their x, south and north rows by their y.
foreach band [concat $bands channel] {
  dict set rows $band {}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west_edge} {
    set band west
  } elseif {[$box xMin] >= $east_edge} {
    set band east
  } elseif {[$box yMax] <= $south_edge} {
    set band south
  } elseif {[$box yMin] >= $north_edge} {
    set band north
  } else {
    set band channel
  }
  dict lappend rows $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells of each band, by the centre of each placed cell
foreach band [concat $bands channel] {
  dict set cell_count $band 0
  dict set cell_area $band 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set band [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr cell_count $band
  dict set cell_area $band [expr {[dict get $cell_area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# M7 straps of each net
proc straps {block net} {
  set found {}
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    return {}
  }
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
set supply_straps [dict create VDD [straps $block VDD] VSS [straps $block VSS]]

# each band
puts [format "%-8s %8s %6s %20s %10s %7s %10s %6s %4s %4s" band width rows "rows x (um)" "row um2" cells "cell um2" use VDD VSS]
foreach band $bands {
  set band_rows [dict get $rows $band]
  set width [dict get $widths $band]
  if {![llength $band_rows]} {
    puts [format "%-8s %8.3f %6d" $band $width 0]
    result [expr {$band eq "north"}] "$band band ($width um) has no rows"
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap row $band_rows {lindex $row 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap row $band_rows {lindex $row 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap row $band_rows {lindex $row 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $band_rows {lindex $row 3}]]
  set row_area 0.0
  foreach row $band_rows {
    lassign $row a b c d
    set row_area [expr {$row_area + [microns [expr {$c - $a}]] * [microns [expr {$d - $b}]]}]
  }
  set over {}
  foreach net {VDD VSS} {
    set count 0
    foreach strap [dict get $supply_straps $net] {
      lassign $strap a b c d
      set overlap [expr {min($d, $y1) - max($b, $y0)}]
      if {$a >= $x0 && $c <= $x1 && $overlap >= ($y1 - $y0) / 2} {
        incr count
      }
    }
    dict set over $net $count
  }
  set use [expr {100.0 * [dict get $cell_area $band] / $row_area}]
  puts [format "%-8s %8.3f %6d %9.3f to %7.3f %10.1f %7d %10.1f %5.1f%% %4d %4d" $band $width [llength $band_rows] \
    [microns $x0] [microns $x1] $row_area [dict get $cell_count $band] [dict get $cell_area $band] $use \
    [dict get $over VDD] [dict get $over VSS]]
  if {$band in {west east}} {
    set row_width [microns [expr {$x1 - $x0}]]
    result [expr {$row_width >= $row_width_floor}] [format "%s band rows %.3f um wide, floor %.1f um" $band $row_width $row_width_floor]
  }
  foreach net {VDD VSS} {
    result [expr {[dict get $over $net] > 0}] "$band band rows lie under [dict get $over $net] M7 straps of $net"
  }
}
puts [format "%-8s %8s %6d %20s %10s %7d %10.1f" channel - [llength [dict get $rows channel]] - - \
  [dict get $cell_count channel] [dict get $cell_area channel]]

# clock multiplexers' region in the south band
set region [$block findRegion clock_muxes]
if {$region eq "NULL" || $region eq ""} {
  result 0 "no clock_muxes region"
} else {
  set region_box [lindex [$region getBoundaries] 0]
  set region_rows 0.0
  foreach row [dict get $rows south] {
    lassign $row a b c d
    set overlap_x [expr {min($c, [$region_box xMax]) - max($a, [$region_box xMin])}]
    set overlap_y [expr {min($d, [$region_box yMax]) - max($b, [$region_box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set region_rows [expr {$region_rows + [microns $overlap_x] * [microns $overlap_y]}]
    }
  }
  set member_area 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set fill [expr {$region_rows > 0 ? 100.0 * $member_area / $region_rows : 1000.0}]
  result [expr {[$region_box yMax] <= $south_edge && $fill <= $region_fill_limit}] \
    [format "clock_muxes region: %d cells, %.2f um2 in %.2f um2 of rows (%.0f%%, limit %.0f%%)" \
    [llength [$region getRegionInsts]] $member_area $region_rows $fill $region_fill_limit]
}
finish
