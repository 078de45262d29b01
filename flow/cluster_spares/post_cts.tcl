# gated clocks of the ingress FIFOs
# The hold fix at the storage flops' clock arrival acts on the built tree, ahead of the port budgets and repair.
if {[file exists flow/cluster_spares/gated_clocks.tcl]} {
  source flow/cluster_spares/gated_clocks.tcl
}

# port budgets against the built trees
# The constraints are read again now that the trees exist, so that port delays count from the registers' mean
# clock arrival, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
