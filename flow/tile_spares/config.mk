# The compact tile with spare groups. The outline is set to the compact tile's figures, not sized again from the
# cells, because the tile's floorplan rule would step to a larger die for the spares' 41 um2. Everything else is
# the compact tile's.
include flow/tile_compact/config.mk

# floorplan
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 68.58 68.58
export CORE_AREA = 1.08 1.08 67.50 67.50

# scan
export SCAN_CHAIN_FILE = build/tile_spares/scan_chains.tsv

# spare groups, after global placement
export POST_GLOBAL_PLACE_TCL = flow/tile_spares/spares.tcl
export SPARE_SITES = flow/tile_spares/spare_sites.tsv

# routing: the released route ECO, then threshold recovery with steps taken back for the timing views
export POST_DETAIL_ROUTE_TCL = flow/tile_spares/route_eco.tcl
