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

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 "$name is not set"
    finish
  }
  return $::env($name)
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 99
  }
  return $number
}

# inputs
set level [require_env CHECK_LEVEL]
set def_file [require_env CHECK_DEF]
set lef_files [require_env CHECK_LEFS]
set config_file [require_env CHECK_CONFIG]
if {$level ni {tile cluster}} {
  result 0 "level $level is neither tile nor cluster"
  finish
}
foreach file [concat $lef_files [list $def_file $config_file]] {
  if {![file readable $file]} {
    result 0 "cannot read $file"
    finish
  }
}
foreach lef $lef_files {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  result 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts "$level: die $die_width x $die_height um"

# targets of the level
# The side pins, the utilization and the layer limits are the specification's; the layers above the signal
# limit carry only the supply.
if {$level eq "tile"} {
  set top_signal_layer 6
  set top_supply_layer 6
} else {
  set top_signal_layer 7
  set top_supply_layer 9
}
set utilization_target 56.0
set utilization_tolerance 2.0
set chain_spread_limit 10.0

# flow settings
set config [open $config_file]
set settings {}
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    result 0 "$config_file sets no $key"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  set layer [dict get $settings MAX_ROUTING_LAYER]
  result [expr {[layer_number $layer] <= $top_signal_layer}] \
    "flow routes signals up to $layer, limit M$top_signal_layer"
}
if {[dict exists $settings MIN_ROUTING_LAYER]} {
  set layer [dict get $settings MIN_ROUTING_LAYER]
  result [expr {[layer_number $layer] >= 1 && [layer_number $layer] <= $top_signal_layer}] \
    "flow routes signals from $layer"
}

# wires in the layout
# Signal and supply wires are read from the DEF text, since the database gives no layer per wire segment.
set layout [open $def_file]
set section ""
set signal_layers {}
set supply_layers {}
while {[gets $layout line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS)\s+[0-9]+} $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^\s*END\s+(NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\s+(M[0-9]+|V[0-9]+|Pad)\M} $line] {
    if {$section eq "NETS"} {
      dict incr signal_layers $layer
    } else {
      dict incr supply_layers $layer
    }
  }
}
close $layout
set high {}
dict for {layer count} $signal_layers {
  if {[string match M* $layer] && [layer_number $layer] > $top_signal_layer} {
    lappend high "$layer ($count)"
  }
}
result [expr {![llength $high]}] \
  "signal wires on M1 to M$top_signal_layer only (on [expr {[dict size $signal_layers] ? [lsort -dictionary [dict keys $signal_layers]] : "none"}])[expr {[llength $high] ? ", found $high" : ""}]"
set high {}
dict for {layer count} $supply_layers {
  if {[string match M* $layer] && [layer_number $layer] > $top_supply_layer} {
    lappend high "$layer ($count)"
  }
}
result [expr {![llength $high]}] \
  "supply wires on M1 to M$top_supply_layer only (on [expr {[dict size $supply_layers] ? [lsort -dictionary [dict keys $supply_layers]] : "none"}])[expr {[llength $high] ? ", found $high" : ""}]"

# pins: layers and sides
proc pin_box {term} {
  set boxes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc pin_side {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} {
    lappend sides west
  }
  if {[$box xMax] >= [$die xMax]} {
    lappend sides east
  }
  if {[$box yMin] <= [$die yMin]} {
    lappend sides south
  }
  if {[$box yMax] >= [$die yMax]} {
    lappend sides north
  }
  return $sides
}

proc wanted_side {level name} {
  if {$level eq "tile"} {
    if {[regexp {^([nesw])_(in|out)_(data|valid|ready)\[[0-9]+\]$} $name -> side]} {
      return [dict get {n north e east s south w west} $side]
    }
    if {[regexp {^(clk|rst_n|clear|edge_west|edge_east|idle|scan_en|cfg_in_valid|cfg_out_valid)$} $name]
        || [regexp {^(cfg_in|cfg_out|scan_in|scan_out)\[[0-9]+\]$} $name]} {
      return south
    }
    return ""
  }
  if {[regexp {^s[01]_axis_} $name]} {
    return west
  }
  if {[regexp {^m[01]_axis_} $name]} {
    return east
  }
  if {[regexp {^(clk|rst_n|test_mode|scan_en|scan_clk_[0-4]|ring_clk|ring_rst_n|ring_in_valid|ring_out_valid)$} $name]
      || [regexp {^(ring_in|ring_out|scan_in|scan_out)\[[0-9]+\]$} $name]} {
    return south
  }
  return ""
}

set centres {}
set side_faults {}
set layer_faults {}
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set boxes [pin_box $term]
  if {![llength $boxes]} {
    lappend side_faults "$name has no pin shape"
    continue
  }
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set limit [expr {$supply ? $top_supply_layer : $top_signal_layer}]
    if {[layer_number $layer] > $limit} {
      lappend layer_faults "$name on $layer"
    }
  }
  if {$supply} {
    continue
  }
  incr signal_pins
  set box [lindex $boxes 0]
  dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set wanted [wanted_side $level $name]
  set sides [pin_side $box $die]
  if {$wanted eq ""} {
    lappend side_faults "$name has no side in the pin rules"
  } elseif {$sides ne [list $wanted]} {
    lappend side_faults "$name is on [expr {[llength $sides] ? [join $sides /] : "no edge"}], wanted $wanted"
  }
}
foreach fault $side_faults {
  puts "  $fault"
}
result [expr {![llength $side_faults]}] "$signal_pins signal pins on their sides ([llength $side_faults] faults)"
foreach fault $layer_faults {
  puts "  $fault"
}
result [expr {![llength $layer_faults]}] "pins within the level's layers ([llength $layer_faults] faults)"

# facing pins of the tile
# A pin on one side must meet the matching pin of the neighbour's facing side, because every tile is R0.
if {$level eq "tile"} {
  foreach {near far axis label} {e w 1 "east and west pins at the same height" n s 0 "north and south pins at the same x"} {
    set faults {}
    set pairs 0
    dict for {name centre} $centres {
      if {![regexp "^${near}_(in|out)_(.*)\$" $name -> direction rest]} {
        continue
      }
      set opposite [expr {$direction eq "in" ? "out" : "in"}]
      set partner ${far}_${opposite}_$rest
      incr pairs
      if {![dict exists $centres $partner]} {
        lappend faults "$name has no $partner"
      } elseif {[lindex $centre $axis] != [lindex [dict get $centres $partner] $axis]} {
        lappend faults "$name at [microns [lindex $centre $axis]] um, $partner at [microns [lindex [dict get $centres $partner] $axis]] um"
      }
    }
    foreach fault $faults {
      puts "  $fault"
    }
    result [expr {$pairs > 0 && ![llength $faults]}] "$label ($pairs pairs, [llength $faults] faults)"
  }
}

# shape and utilization
if {$level eq "tile"} {
  result [expr {[$die dx] == [$die dy]}] "tile is square ($die_width x $die_height um)"
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
if {$level eq "tile"} {
  puts [format "placed utilization %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
}

# utilization at the floorplan
# The specification's 56% sizes the core from the cells after the scan swap; placement then adds repair buffers, so
# the target is held at the floorplan stage, whose components are read from the DEF text.
if {$level eq "tile"} {
  set floorplan_def [require_env CHECK_FLOORPLAN_DEF]
  set floorplan_area 0.0
  set floorplan_cells 0
  set unknown {}
  set section 0
  set layout [open $floorplan_def]
  while {[gets $layout line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+[0-9]+} $line]} {
      set section 1
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section 0
      continue
    }
    if {$section && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[regexp {^(FILLER|DECAP)} $master_name]} {
        continue
      }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        lappend unknown $master_name
        continue
      }
      incr floorplan_cells
      set floorplan_area [expr {$floorplan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  close $layout
  result [expr {$floorplan_cells > 0 && ![llength $unknown]}] \
    "floorplan components read from $floorplan_def ($floorplan_cells cells, [llength $unknown] unknown masters)"
  set utilization [expr {100.0 * $floorplan_area / $core_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% at the floorplan, target %.0f%% within %.0f points" $utilization $utilization_target \
    $utilization_tolerance]
} else {
  set band_area [expr {$core_area - $macro_area}]
  puts [format "cluster: cells %.1f um2 in %.1f um2 outside the tiles, %.1f%%" $cell_area $band_area \
    [expr {100.0 * $cell_area / $band_area}]]
}

# tile array
if {$level eq "cluster"} {
  set channel_limit 10.0
  set tiles {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cgra_tile"} {
      continue
    }
    if {![regexp {^u_tile_r([0-9]+)c([0-9]+)$} [$inst getName] -> tile_row tile_column]} {
      lappend faults "tile [$inst getName] is not named by row and column"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    dict set tiles $tile_row $tile_column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0
  foreach tile_row {0 1} {
    foreach tile_column {0 1 2 3} {
      if {![dict exists $tiles $tile_row $tile_column]} {
        lappend faults "u_tile_r${tile_row}c$tile_column is missing"
      } else {
        incr count
      }
    }
  }
  result [expr {$count == 8 && ![llength $faults]}] "eight tiles, R0, named by row and column ($count found)"
  foreach fault $faults {
    puts "  $fault"
  }
  if {$count == 8} {
    set faults {}
    set widest 0.0
    foreach tile_row {0 1} {
      foreach tile_column {0 1 2} {
        lassign [dict get $tiles $tile_row $tile_column] x0 y0 x1 y1
        lassign [dict get $tiles $tile_row [expr {$tile_column + 1}]] next_x0 next_y0
        set gap [microns [expr {$next_x0 - $x1}]]
        set widest [expr {max($widest, $gap)}]
        if {$next_y0 != $y0} {
          lappend faults "r${tile_row}c[expr {$tile_column + 1}] is not level with r${tile_row}c$tile_column"
        }
        if {$gap < 0 || $gap > $channel_limit} {
          lappend faults "channel east of r${tile_row}c$tile_column is $gap um"
        }
      }
    }
    foreach tile_column {0 1 2 3} {
      lassign [dict get $tiles 0 $tile_column] x0 y0 x1 y1
      lassign [dict get $tiles 1 $tile_column] upper_x0 upper_y0
      set gap [microns [expr {$upper_y0 - $y1}]]
      set widest [expr {max($widest, $gap)}]
      if {$upper_x0 != $x0} {
        lappend faults "r1c$tile_column is not above r0c$tile_column"
      }
      if {$gap < 0 || $gap > $channel_limit} {
        lappend faults "channel north of r0c$tile_column is $gap um"
      }
    }
    foreach fault $faults {
      puts "  $fault"
    }
    result [expr {![llength $faults]}] "2 x 4 array, widest channel $widest um, limit $channel_limit um"

    # Each group's scan ports lie below its tile column.
    set tile_master [[ord::get_db] findMaster cgra_tile]
    set tile_chains [llength [lsearch -all [lmap term [$tile_master getMTerms] {$term getName}] scan_in*]]
    set faults {}
    set checked 0
    dict for {name centre} $centres {
      if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] || $index >= 4 * $tile_chains} {
        continue
      }
      set tile_column [expr {$index / $tile_chains}]
      lassign [dict get $tiles 0 $tile_column] x0 y0 x1 y1
      incr checked
      if {[lindex $centre 0] < $x0 || [lindex $centre 0] > $x1} {
        lappend faults "$name at x [microns [lindex $centre 0]] um is not below column $tile_column"
      }
    }
    foreach fault $faults {
      puts "  $fault"
    }
    result [expr {$checked > 0 && ![llength $faults]}] "$checked group scan ports below their tile columns"
  }
}

# scan chains
# A chain is followed from its scan_in port through each scan flop's SI and QN, through buffers and inverters that
# hold repair may add, and for the cluster through the tiles, whose chain lengths come from the tile's chain file.
proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc chain_steps {net} {
  set steps {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$term getName]]} {
      lappend steps [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $master]} {
      lappend steps [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend steps [list tile $inst $index]
    }
  }
  return $steps
}

proc repeater_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
  }
  return $outputs
}

# A chain hop can pass through a buffer tree that placement built for the functional fanout of a flop.
proc next_step {net} {
  set frontier [list $net]
  set seen [dict create $net 1]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set found {}
    set further {}
    foreach candidate $frontier {
      set found [concat $found [chain_steps $candidate]]
      foreach output [repeater_outputs $candidate] {
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend further $output
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $further
  }
  return {}
}

set tile_chain_lengths {}
if {$level eq "cluster"} {
  set chain_file [require_env CHECK_TILE_CHAIN_FILE]
  if {![file readable $chain_file]} {
    result 0 "cannot read the tile's chain file $chain_file"
    finish
  }
  set handle [open $chain_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]]} {
      result 0 "unreadable line in $chain_file: $line"
      finish
    }
    dict incr tile_chain_lengths [lindex $fields 0]
  }
  close $handle
}

set lengths {}
set chain_faults {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  set length 0
  set route {}
  set visited {}
  while 1 {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index is open after $length flops"
      break
    }
    set steps [next_step $net]
    if {[llength $steps] != 1} {
      lappend chain_faults "chain $index has [llength $steps] successors after $length flops"
      break
    }
    lassign [lindex $steps 0] kind item tile_index
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $item"
      }
      break
    }
    if {[dict exists $visited $item]} {
      lappend chain_faults "chain $index loops at [$item getName]"
      break
    }
    dict set visited $item 1
    if {$kind eq "flop"} {
      incr length
      set net [[$item findITerm QN] getNet]
    } else {
      if {![dict exists $tile_chain_lengths $tile_index]} {
        lappend chain_faults "chain $index enters [$item getName] scan_in\[$tile_index\], which the tile's chain file lacks"
        break
      }
      incr length [dict get $tile_chain_lengths $tile_index]
      lappend route "[$item getName]/$tile_index"
      set net [[$item findITerm "scan_out\[$tile_index\]"] getNet]
    }
  }
  dict set lengths $index $length
  puts "  chain $index: $length flops[expr {[llength $route] ? " through [join $route {, }]" : ""}]"
}
foreach fault $chain_faults {
  puts "  $fault"
}
set chain_count [dict size $lengths]
result [expr {$chain_count > 0 && ![llength $chain_faults]}] \
  "$chain_count chains from scan_in\[i\] to scan_out\[i\] ([llength $chain_faults] faults)"
if {$chain_count > 0} {
  set values [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  result [expr {$longest > 0 && $spread <= $chain_spread_limit}] \
    [format "chain lengths %d to %d, spread %.1f%%, limit %.0f%%" $shortest $longest $spread $chain_spread_limit]
}

finish
