# scan chains by location
# Each chain takes a vertical strip of the core with the same number of flops, climbs its west half and comes down
# its east half in bands that turn at each end, so that it starts and ends near the scan ports on the south edge.
# The caller sets scan_chain_file (chain, position, instance; a summary goes beside it as .txt) and scan_last_avoid
# (patterns of flops that must not end a chain, such as a synchronizer's first stage). Each SDFH feeds the next from
# its inverted output, so a chain of odd length inverts what it shifts.
set block [ord::get_db_block]
set band_height 2.16

proc scan_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_x {term} {
  set box [$term getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# a band order: up (west half) or down (east half)
proc scan_order {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set band [expr {int(floor($y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  if {!$upward} {
    set sorted [lreverse $sorted]
  }
  lmap entry $sorted {lindex $entry 2}
}

# flops and ports
set flops {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    lappend flops $inst
  }
}
set chains {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
    lappend chains [list $index [scan_pin_x $term]]
  }
}
set chains [lmap entry [lsort -real -index 1 $chains] {lindex $entry 0}]
set chain_count [llength $chains]
set flop_count [llength $flops]
if {$chain_count == 0 || $flop_count < 2 * $chain_count} {
  error "scan stitch: $flop_count flops for $chain_count chains"
}

# strips of equal flop counts, west to east
set by_x [lmap flop $flops {list [lindex [scan_center $flop] 0] [$flop getName] $flop}]
set by_x [lmap entry [lsort -real -index 0 [lsort -index 1 $by_x]] {lindex $entry 2}]
set chain_file [open $scan_chain_file w]
puts $chain_file "chain\tposition\tinstance"
set summary_file [open [file rootname $scan_chain_file].txt w]
set start 0
set ordinal 0
foreach index $chains {
  incr ordinal
  set end [expr {$ordinal * $flop_count / $chain_count}]
  set members [lrange $by_x $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $members] / 2}]
  set order [concat [scan_order [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
                    [scan_order [lrange $members $half end] $band_height 0]]

  # never end on a flop that scan_last_avoid names
  set last [expr {[llength $order] - 1}]
  while {$last > 0} {
    set name [[lindex $order $last] getName]
    set avoided 0
    foreach pattern $scan_last_avoid {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      break
    }
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
  }

  # stitch
  set previous [scan_port_net $block scan_in\[$index\]]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $block $flop]
    puts $chain_file "$index\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }

  # the scan output leaves its tie cell for the chain's last flop
  set out_term [$block findBTerm scan_out\[$index\]]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $previous
  set length [llength $order]
  set parity [expr {$length % 2 ? "inverting" : "not inverting"}]
  puts $summary_file "chain $index: scan_in\[$index\] to scan_out\[$index\], $length flops, $parity"
  puts "scan stitch: chain $index has $length flops"
}
close $chain_file
close $summary_file
