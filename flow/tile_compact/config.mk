# The compact tile is the low-power tile's netlist in an outline of its own, sized from that netlist by the released
# tile's floorplan rule (flow/tile/die_area.tcl, which flow/tile/config.mk names). Pins, grid, placement, route ECO
# and threshold recovery are the low-power tile's.
include flow/tile/config.mk

export SYNTH_NETLIST_FILES = build/tile_low_power/synth.v
export SDC_FILE = constraints/tile_low_power_func.sdc
export TILE_SDC = constraints/tile_low_power_func.sdc

# scan
export POST_FLOORPLAN_TCL = flow/tile_low_power/scan_swap.tcl
export SCAN_CHAIN_FILE = build/tile_compact/scan_chains.tsv

# clock tree
# The cluster's trees are built again for this tile, so its own tree needs no insertion buffer.
export POST_CTS_TCL = flow/tile/post_cts.tcl

# repair
export SETUP_SLACK_MARGIN = 5

# routing: the released route ECO, then threshold recovery
export POST_DETAIL_ROUTE_TCL = flow/tile_low_power/route_eco.tcl
