# netlist for the equivalence check
# The scan outputs carry the chains, which the RTL ties low, so they leave this copy; taps have no logic.
read_db $env(STAGE_DB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
