# spare groups
# A group takes two rows side by side: the flop, the ties and the XOR in the lower row and the small gates above
# them, so that both tie nets stay short. spare_group_create places one whole group, FIXED, as close as legal to a
# point and returns its box in microns. Hooks run within a proc, so the tables are global. The database calls DEF's
# FIXED status FIRM.
set ::spare_group_rows {
  {{xor2 XOR2xp5_ASAP7_75t_R} {tielo TIELOx1_ASAP7_75t_R} {tiehi TIEHIx1_ASAP7_75t_R} {dff SDFHx1_ASAP7_75t_R}}
  {{inv_0 INVx1_ASAP7_75t_R} {inv_1 INVx1_ASAP7_75t_R} {buf BUFx2_ASAP7_75t_R} {nor2_0 NOR2xp33_ASAP7_75t_R}
   {nor2_1 NOR2xp33_ASAP7_75t_R} {aoi22 AOI22xp5_ASAP7_75t_R} {nand2_0 NAND2xp5_ASAP7_75t_R}
   {nand2_1 NAND2xp5_ASAP7_75t_R} {oai22 OAI22xp5_ASAP7_75t_R}}
}

# inputs and the tie that holds them
set ::spare_group_ties {
  inv_0 {A low}
  inv_1 {A low}
  buf {A low}
  nand2_0 {A high B high}
  nand2_1 {A high B high}
  nor2_0 {A low B low}
  nor2_1 {A low B low}
  aoi22 {A1 low A2 low B1 low B2 low}
  oai22 {A1 high A2 high B1 high B2 high}
  xor2 {A low B low}
  dff {CLK low D low SE low SI low}
}

# how far the search goes from the point, in rows and sites
set ::spare_group_reach_rows 12
set ::spare_group_reach_sites 120

proc spare_group_create {group x_um y_um} {
  if {![regexp {^[a-z][0-9]{2}$} $group]} {
    error "spare group: token $group is not one letter and two digits"
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix spare_${group}
  if {[$block findInst ${prefix}_dff] ne "NULL"} {
    error "spare group: $group exists"
  }

  # rows, lowest first
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getSite] [$row getSiteCount] \
      [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set site_width [[lindex $rows 0 2] getWidth]
  set row_height [[lindex $rows 0 2] getHeight]
  set row_bottom [lindex $rows 0 0]

  # sites taken by fixed cells (taps, other spares) in each row
  set taken {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact {FIXED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_bottom) / $row_height}]
    set last [expr {([$box yMax] - $row_bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }

  # width of each of the group's rows
  set widths {}
  foreach cells $::spare_group_rows {
    set width 0
    foreach cell $cells {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        error "spare group: no master [lindex $cell 1]"
      }
      incr width [$master getWidth]
    }
    lappend widths $width
  }
  set group_width [tcl::mathfunc::max {*}$widths]
  set group_height [expr {[llength $::spare_group_rows] * $row_height}]

  # nearest free place for the whole group, counted from its centre
  set x_dbu [ord::microns_to_dbu $x_um]
  set y_dbu [ord::microns_to_dbu $y_um]
  set centre_row [expr {int(round(double($y_dbu - $row_bottom - $group_height / 2) / $row_height))}]
  set best {}
  for {set shift 0} {$shift <= $::spare_group_reach_rows} {incr shift} {
    foreach lower [lsort -unique [list [expr {$centre_row - $shift}] [expr {$centre_row + $shift}]]] {
      if {$lower < 0 || $lower + [llength $::spare_group_rows] > [llength $rows]} {
        continue
      }
      set origin_x [lindex $rows $lower 1]
      set start [expr {int(round(double($x_dbu - $group_width / 2 - $origin_x) / $site_width))}]
      for {set step 0} {$step <= $::spare_group_reach_sites} {incr step} {
        foreach site [lsort -unique [list [expr {$start - $step}] [expr {$start + $step}]]] {
          set left [expr {$origin_x + $site * $site_width}]
          set free 1
          set index $lower
          foreach width $widths {
            lassign [lindex $rows $index] row_y row_x row_site row_count
            set right [expr {$left + $width}]
            if {$left < $row_x || $right > $row_x + $row_count * $site_width} {
              set free 0
              break
            }
            if {[dict exists $taken $index]} {
              foreach span [dict get $taken $index] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                  set free 0
                  break
                }
              }
            }
            if {!$free} {
              break
            }
            incr index
          }
          if {!$free} {
            continue
          }
          set centre_x [expr {$left + $group_width / 2.0}]
          set centre_y [expr {[lindex $rows $lower 0] + $group_height / 2.0}]
          set distance [expr {hypot($centre_x - $x_dbu, $centre_y - $y_dbu)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $lower $left]
          }
        }
        if {$best ne "" && $step * $site_width > [lindex $best 0]} {
          break
        }
      }
    }
    if {$best ne "" && ($shift - 1) * $row_height > [lindex $best 0]} {
      break
    }
  }
  if {$best eq ""} {
    error "spare group: no free place for $group near $x_um $y_um"
  }
  lassign $best distance lower left

  # tie nets
  set tie_nets [dict create high [odb::dbNet_create $block ${prefix}_high] low [odb::dbNet_create $block ${prefix}_low]]

  # cells, FIXED on their rows
  set created {}
  set index $lower
  foreach cells $::spare_group_rows {
    lassign [lindex $rows $index] row_y row_x row_site row_count row_orient
    incr index
    set x $left
    foreach cell $cells {
      lassign $cell suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $row_orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      dict set created $suffix $inst
    }
  }
  [[dict get $created tiehi] findITerm H] connect [dict get $tie_nets high]
  [[dict get $created tielo] findITerm L] connect [dict get $tie_nets low]
  dict for {suffix pins} $::spare_group_ties {
    foreach {pin tie} $pins {
      [[dict get $created $suffix] findITerm $pin] connect [dict get $tie_nets $tie]
    }
  }

  # The flop stays free, because a dont_touch flop stops the tree builder.
  dict for {suffix inst} $created {
    if {$suffix ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {tie net} $tie_nets {
    $net setDoNotTouch 1
  }

  set x_min [ord::dbu_to_microns $left]
  set y_min [ord::dbu_to_microns [lindex $rows $lower 0]]
  return [list $x_min $y_min [expr {$x_min + [ord::dbu_to_microns $group_width]}] \
    [expr {$y_min + [ord::dbu_to_microns $group_height]}]]
}
