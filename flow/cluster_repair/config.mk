# The repaired cluster is laid out as release 2.1's is: the same outline, bands, tile origins and hooks around the
# 2.1 tile, with its own netlist, constraints and build folder.
include flow/cluster/config.mk

export SYNTH_NETLIST_FILES = build/cluster_repair/synth.v
export SDC_FILE = constraints/cluster_repair_flow.sdc
export CLUSTER_SDC = constraints/cluster_repair_flow.sdc

# tile views
CLUSTER_R_TILE ?= build/tile_spares
export CLUSTER_TILE_LEF = $(CLUSTER_R_TILE)/cgra_tile.lef
export CLUSTER_TILE_SLOW_LIB = $(CLUSTER_R_TILE)/cgra_tile_SS.lib
export CLUSTER_TILE_FAST_LIB = $(CLUSTER_R_TILE)/cgra_tile_FF.lib
export CLUSTER_TILE_GDS = $(CLUSTER_R_TILE)/6_final.gds

# floorplan
export CLUSTER_WEST_BAND = 13.392
export CLUSTER_EAST_BAND = 13.392
export CLUSTER_SOUTH_BAND = 8.64
export PRE_FLOORPLAN_TCL = flow/cluster_spares/pre_floorplan.tcl
export FOOTPRINT_TCL = flow/cluster_spares/pins.tcl
export MACRO_PLACEMENT_TCL = flow/cluster_spares/tiles.tcl

# scan
export SCAN_CHAIN_FILE = build/cluster_repair/scan_chains.tsv

# spares and revision cells
export POST_GLOBAL_PLACE_TCL = flow/cluster_spares/spares.tcl

# clock trees
export POST_CTS_TCL = flow/cluster_spares/post_cts.tcl
