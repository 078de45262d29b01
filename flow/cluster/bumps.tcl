# supply bumps as sign-off feed points
# Bumps stand on a 50 um grid centred on the die, as many as fit with at most half a pitch left at each edge, VDD
# and VSS alternating in both directions. A bump's pad (16 um
# across) lands on every M9 strap of its own net that it covers, and each such strap gets one feed point under the
# pad's centre, or at the strap's end where the pad covers only that end. The points are written as the [power] sources of the sign-off configuration.
# BUMP_PHASE 1 gives the map of a placement one pitch away, where every bump has the other net.
read_db $env(ODB_FILE)
set block [ord::get_db_block]
set pitch 50.0
set pad 16.0
set phase [expr {[info exists env(BUMP_PHASE)] ? $env(BUMP_PHASE) : 0}]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(ceil(($width - $pitch) / $pitch)) + 1}]
set rows [expr {int(ceil(($height - $pitch) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

# M9 straps by net: centre x, bottom and top
proc straps {block net} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column + $phase) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set landed 0
    foreach strap [straps $block $net] {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) <= $pad / 2 && $y >= $bottom - $pad / 2 && $y <= $top + $pad / 2} {
        set feed_y [expr {min(max($y, $bottom), $top)}]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
        incr landed
      }
    }
    if {!$landed} {
      error "bumps: the $net bump at ($x, $y) covers no M9 strap of its net"
    }
    dict incr bumps $net
  }
}

set out [open $env(SOURCES_FILE) w]
puts $out [format "# %d VDD and %d VSS bumps, %d x %d at %g um from (%.3f, %.3f), phase %d" [dict get $bumps VDD] \
  [dict get $bumps VSS] $columns $rows $pitch $x0 $y0 $phase]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
