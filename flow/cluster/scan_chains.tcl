# first placement, then group 0 chains by location
# The pins are fixed in the floorplan, so the flow skips this placement; it is run here for the chain order alone.
global_placement -density [place_density_with_lb_addon]

# The chains of groups 1 to 4 are wired through the tiles in the netlist. Their ports are renamed while the chains
# are stitched, so that the stitch sees only group 0's ports and flops, and get their names back afterwards.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster cgra_tile]
set tile_chains [llength [lsearch -all [lmap term [$tile_master getMTerms] {$term getName}] scan_in*]]
set hidden {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$term getName] -> direction chain] && $chain < 4 * $tile_chains} {
    lappend hidden [list $term [$term getName]]
    $term rename tile_chain_${direction}_$chain
  }
}

# No chain may end on a synchronizer's first stage. Nor may a chain end in the ring side, which runs on ring_clk in
# func, while scan_out is timed against clk there.
set scan_chain_file $::env(SCAN_CHAIN_FILE)
set scan_last_avoid {*.first_stage* u_ring_controller.u_ring_side.*}
source flow/scan/stitch.tcl
foreach entry $hidden {
  lassign $entry term name
  $term rename $name
}
