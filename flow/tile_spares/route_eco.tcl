source flow/tile/route_eco.tcl
source flow/tile_spares/threshold_recovery.tcl
