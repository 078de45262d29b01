export DESIGN_NAME = cgra_tile
export DESIGN_NICKNAME = tile
export PLATFORM = asap7

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES = build/tile/synth.v
export SDC_FILE = constraints/tile_func.sdc
export TILE_SDC = constraints/tile_func.sdc
# The flow times scan_en as data, so that the chain hops get hold repair; sign-off holds it in each mode.
export TILE_SCAN_EN_FREE = 1

# libraries
# Every flavour is loaded, so that repair may swap thresholds; RVT comes first and gives taps, ties and fill.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export PRE_FLOORPLAN_TCL = flow/tile/die_area.tcl
export FOOTPRINT_TCL = flow/tile/pins.tcl
export PDN_TCL = flow/tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan
export POST_FLOORPLAN_TCL = flow/tile/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/tile/scan_chains.tcl
export SCAN_CHAIN_FILE = build/tile/scan_chains.tsv

# placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Hold inside a tile reads the same timed flat in the cluster as timed alone (no endpoint worse, shift at FF, hold
# difference run 01), so the margin only covers the gap between the flow's and sign-off's extraction.
export HOLD_SLACK_MARGIN = 10

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tile/post_cts.tcl

# The tree is held within 30 ps of skew, the spread that sign-off allows the registers on port paths, and to 60 ps
# of clock slew at the slow corner.
export CTS_ARGS = -max_skew 30 -max_slew 60

# routing
export POST_DETAIL_ROUTE_TCL = flow/tile/route_eco.tcl
