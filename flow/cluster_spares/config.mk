# Release 2.1's cluster is release 2.0's compact cluster with spare groups, kept revision cells and the 2.1 tile. Its
# outline, bands, channels and tile origins are release 2.0's figures, and its hooks are its own.
include flow/cluster/config.mk

export SYNTH_NETLIST_FILES = build/cluster_spares/synth.v

# tile views
CLUSTER_S_TILE ?= build/tile_spares
export CLUSTER_TILE_LEF = $(CLUSTER_S_TILE)/cgra_tile.lef
export CLUSTER_TILE_SLOW_LIB = $(CLUSTER_S_TILE)/cgra_tile_SS.lib
export CLUSTER_TILE_FAST_LIB = $(CLUSTER_S_TILE)/cgra_tile_FF.lib
export CLUSTER_TILE_GDS = $(CLUSTER_S_TILE)/6_final.gds

# floorplan
# The band widths are release 2.0's, which the geometry script sets as figures.
export CLUSTER_WEST_BAND = 13.392
export CLUSTER_EAST_BAND = 13.392
export CLUSTER_SOUTH_BAND = 8.64
export PRE_FLOORPLAN_TCL = flow/cluster_spares/pre_floorplan.tcl
export FOOTPRINT_TCL = flow/cluster_spares/pins.tcl
export MACRO_PLACEMENT_TCL = flow/cluster_spares/tiles.tcl

# scan
export SCAN_CHAIN_FILE = build/cluster_spares/scan_chains.tsv

# spares and revision cells, after the scan swap, the tie repair and the first placement
export POST_GLOBAL_PLACE_TCL = flow/cluster_spares/spares.tcl

# clock trees
export POST_CTS_TCL = flow/cluster_spares/post_cts.tcl
