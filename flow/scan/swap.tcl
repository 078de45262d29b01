# plain flops to scan flops
# Each DFFHQN becomes the SDFH of the same size and flavour under the same name, with its scan enable on the
# scan_en port. SI stays open until the chains are stitched. Flops without a scan twin are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
    if {![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFH$size$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename ${name}__plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] without a scan twin"
foreach name $kept {
  puts "scan swap: no twin for $name"
}
