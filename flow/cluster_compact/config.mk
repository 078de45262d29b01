# The compact cluster is the cluster after ECO 1, synthesized from the patched sources and laid out again around the
# compact tile, with bands sized from the cells that they hold. Every hook is the cluster's; the geometry follows the
# tile's size and the band widths below.
include flow/cluster/config.mk

export SYNTH_NETLIST_FILES = build/cluster_compact/synth.v

# tile views
export CLUSTER_TILE_LEF = build/tile_compact/cgra_tile.lef
export CLUSTER_TILE_SLOW_LIB = build/tile_compact/cgra_tile_SS.lib
export CLUSTER_TILE_FAST_LIB = build/tile_compact/cgra_tile_FF.lib
export CLUSTER_TILE_GDS = build/tile_compact/6_final.gds

# floorplan
# West and east rows must be 10.8 + 0.544 um wide or more to lie under an M7 strap of each net wherever the band
# falls on the strap pitch; the south band holds the ring and test controllers and the clock entry on 24 rows.
export CLUSTER_WEST_BAND = 13.392
export CLUSTER_EAST_BAND = 13.392
export CLUSTER_SOUTH_BAND = 8.64

# scan
export SCAN_CHAIN_FILE = build/cluster_compact/scan_chains.tsv
