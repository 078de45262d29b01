source flow/tile/strap_gates.tcl

# port budgets against the built tree
# The constraints are read again now that the tree exists, so that port delays count from the registers' mean
# clock arrival, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
