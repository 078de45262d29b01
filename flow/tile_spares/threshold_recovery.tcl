# threshold recovery on the routed tile
# Layout left about 13,000 LVT and SLVT cells, which draw more internal power than RVT ones of the same size. A cell
# whose outputs have setup slack to spare moves one flavour up (SLVT to LVT, LVT to RVT), which keeps its footprint
# and pins, so no net is routed again. A step costs 10 to 20 ps a cell at SS, so cells move a few at a time, those
# with the most slack first, and slacks are read again after each group. Clock tree cells and clock gates keep their
# flavour, so the insertion delay stays as built. Swaps on a path that then misses the margin are taken back, worst
# path first.
set recovery_slack 20.0
set recovery_margin 3.0
set recovery_group 40

proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin
  return $twin
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_slack {name} {
  set slack inf
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

set block [ord::get_db_block]
set db [ord::get_db]
puts [format "threshold recovery: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# cells that may move
set original {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [string match ICG* $master] || [clock_cell $inst]} {
    continue
  }
  if {[$db findMaster [slower_twin $master]] eq "NULL"} {
    continue
  }
  dict set original [$inst getName] $master
}

# one flavour step at a time, most slack first
set moves 0
while {1} {
  set ranked {}
  foreach name [dict keys $original] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    set slack [output_slack $name]
    if {$slack ne "inf" && $slack >= $recovery_slack} {
      lappend ranked [list $name $slack $master]
    }
  }
  if {![llength $ranked]} {
    break
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$recovery_group - 1}]] {
    lassign $entry name slack master
    replace_cell [get_cells $name] [slower_twin $master]
    incr moves
  }
}
puts [format "threshold recovery: %d flavour steps, setup %.1f ps" $moves [sta::worst_slack -max]]

# take back the steps on paths below the margin, and on register paths below the guard
# The timing views' minimum period counts some register paths up to 17 ps worse than the timer does once cell
# derates apply, so a register path keeps a step only with the step's own entry slack to spare.
set recovery_guard $recovery_slack
set restored 0
for {set round 0} {$round < 50} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $recovery_margin]
  lappend paths {*}[find_timing_paths -path_delay max -sort_by_slack -from [all_registers] \
    -to [all_registers -data_pins] -group_path_count 50000 -endpoint_path_count 10 -slack_max $recovery_guard]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      # the database escapes the brackets that the timer's names show bare
      set name [string map {[ \\[ ] \\]} [get_full_name [get_property $pin instance]]]
      if {[dict exists $original $name] && [get_property [get_cells $name] ref_name] ne [dict get $original $name]} {
        dict set names $name 1
      }
    }
  }
  if {![dict size $names]} {
    break
  }
  foreach name [dict keys $names] {
    replace_cell [get_cells $name] [dict get $original $name]
  }
  incr restored [dict size $names]
  puts [format "threshold recovery: round %d, %d paths, %d cells taken back, setup %.1f ps" $round [llength $paths] \
    [dict size $names] [sta::worst_slack -max]]
}
set short [llength [find_timing_paths -path_delay max -from [all_registers] -to [all_registers -data_pins] \
  -group_path_count 50000 -endpoint_path_count 1 -slack_max $recovery_guard]]
puts "threshold recovery: $short register ends below $recovery_guard ps with no step left"
set changed 0
dict for {name master} $original {
  if {[get_property [get_cells $name] ref_name] ne $master} {
    incr changed
  }
}
puts "threshold recovery: $restored cells taken back, $changed cells on a higher threshold"
puts [format "threshold recovery: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
