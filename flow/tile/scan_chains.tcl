# first placement, then chains by location
# The pins are fixed in the floorplan, so the flow skips this placement; it is run here for the chain order alone,
# and global placement starts afresh with the chains in the netlist.
global_placement -density [place_density_with_lb_addon]
set scan_chain_file $::env(SCAN_CHAIN_FILE)
set scan_last_avoid {}
source flow/scan/stitch.tcl
