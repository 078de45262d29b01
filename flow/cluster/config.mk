export DESIGN_NAME = cgra_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM = asap7

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES = build/cluster/synth.v
# The flow's constraints hold every mode's clocks at once, so that repair serves func, shift and capture alike.
export SDC_FILE = constraints/cluster_flow.sdc
export CLUSTER_SDC = constraints/cluster_flow.sdc

# tile views
export CLUSTER_TILE_LEF ?= build/tile/cgra_tile.lef
export CLUSTER_TILE_SLOW_LIB ?= build/tile/cgra_tile_SS.lib
export CLUSTER_TILE_FAST_LIB ?= build/tile/cgra_tile_FF.lib
export CLUSTER_TILE_GDS ?= build/tile/6_final.gds
export ADDITIONAL_LEFS = $(CLUSTER_TILE_LEF)
export ADDITIONAL_GDS = $(wildcard $(CLUSTER_TILE_GDS))

# libraries
# As in the tile, every flavour is loaded and RVT comes first; the tile's views join each corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(CLUSTER_TILE_SLOW_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(CLUSTER_TILE_FAST_LIB))

# floorplan
# Bands in um: ingress FIFOs west of column 0, egress FIFOs east of column 3, ring controller, test controller and
# reset synchronizers along the south edge, a thin strip on the north edge for the array-edge ties. Channels
# between tiles are at most CLUSTER_CHANNEL wide.
export CLUSTER_WEST_BAND = 17.28
export CLUSTER_EAST_BAND = 17.28
export CLUSTER_SOUTH_BAND = 10.8
export CLUSTER_NORTH_BAND = 2.7
export CLUSTER_CHANNEL = 10
export PRE_FLOORPLAN_TCL = flow/cluster/die_area.tcl
export FOOTPRINT_TCL = flow/cluster/pins.tcl
export MACRO_PLACEMENT_TCL = flow/cluster/tiles.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/cluster/tapcell.tcl
export PDN_TCL = flow/cluster/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export POST_FLOORPLAN_TCL = flow/cluster/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/cluster/scan_chains.tcl
export SCAN_CHAIN_FILE = build/cluster/scan_chains.tsv

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# Repair would otherwise take out buffers that placement put at the ports, and every port that switches needs one.
export SKIP_BUFFER_REMOVAL = 1

# clock trees
# Five group trees start at the test controller's clock muxes; each of groups 1 to 4 reaches its two tiles' clk pins,
# balanced against the tiles' own insertion delay as their views give it.
export PRE_CTS_TCL = flow/cluster/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cluster/post_cts.tcl
export CTS_ARGS = -max_skew 30 -max_slew 60

# final report
export PRE_FINAL_REPORT_TCL = flow/cluster/pre_final_report.tcl
