# The low-power tile is laid out as the released tile, from its own netlist with clock gates, in the released
# tile's outline.
include flow/tile/config.mk

export SYNTH_NETLIST_FILES = build/tile_low_power/synth.v
export SDC_FILE = constraints/tile_low_power_func.sdc
export TILE_SDC = constraints/tile_low_power_func.sdc

# floorplan
# The outline is the released tile's, which the cluster and the SoC are built around; it is not sized again from
# the smaller netlist.
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 70.74 70.74
export CORE_AREA = 1.08 1.08 69.66 69.66

# scan
export POST_FLOORPLAN_TCL = flow/tile_low_power/scan_swap.tcl
export SCAN_CHAIN_FILE = build/tile_low_power/scan_chains.tsv

# clock tree
export POST_CTS_TCL = flow/tile_low_power/post_cts.tcl

# repair
# Setup read 0.5 to 2 ps worse on the detailed route's extraction than at global route, and the route ECO only
# resizes, so repair before routing keeps a few picoseconds in hand.
export SETUP_SLACK_MARGIN = 5

# routing: the released route ECO, then threshold recovery
export POST_DETAIL_ROUTE_TCL = flow/tile_low_power/route_eco.tcl
