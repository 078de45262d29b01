foreach name {CHECK_LEFS CHECK_DEF CHECK_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Physical cells carry no logic, and the simulation models lack some of them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
