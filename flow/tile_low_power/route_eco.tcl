source flow/tile/route_eco.tcl
source flow/tile_low_power/threshold_recovery.tcl
