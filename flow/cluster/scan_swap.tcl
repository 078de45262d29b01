source flow/scan/swap.tcl

# capture controller
# It runs on clk in every mode, while group 0 shifts on scan_clk_0, so its flops stay plain and off the chains.
set block [ord::get_db_block]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_test_controller.u_capture_controller.* $name]} {
    continue
  }
  if {![regexp {^SDFH(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__scan
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN$size$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr restored
}
global_connect
puts "cluster scan swap: $restored capture controller flops kept plain"

# The constraints name leaf pins of the test controller only, which the swap leaves alone, so they need no
# second reading here.
