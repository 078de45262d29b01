source flow/scan/swap.tcl

# The own-share bounds in the constraints name the flops that the swap has just replaced, so the constraints are
# read again for the scan flops before the flow writes them out.
source $::env(TILE_SDC)
