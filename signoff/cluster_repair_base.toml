include = "signoff/cluster.limits.toml"
patience = 2

# The five shift clocks come from one tester with fixed 2 ns offsets, and the shift SDC times every path between
# groups with them.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3", "scan_clk_4"]]

# The 2.1 tile's views and its sign-off report, and the layout stage judged: the placed stage takes -D stage=3_place
# for its netlist's equivalence before the first whole run. The design, the layout files and the frozen items are
# each configuration's own.
[vars]
tile_views = "build/tile_spares"
tile_report = "build/signoff/tile_spares/report.json"
stage = "6_final"

# The power and IR runs take the FIR's steady state by default; the shift workload replaces these four entries.
workload = "test=workload"
power_mode = "func"
power_from = "fir_steady_start_ns"
power_to = "fir_steady_end_ns"

# release 2.0's outline, bands and channels: 329.94 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 52500

# power on the FIR workload, release 1.3's goal: the cluster's own 4.25 mW and eight tiles at 6.07 mW
[[goal]]
figure = "power_mw"
max = 52.81

[[macro]]
name = "cgra_tile"
lef = "$tile_views/cgra_tile.lef"
gds = "$tile_views/6_final.gds"
report = "$tile_report"
lib = { slow = "$tile_views/cgra_tile_SS.lib", typical = "$tile_views/cgra_tile_TT.lib", fast = "$tile_views/cgra_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cluster_repair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_repair_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster_repair_capture.sdc"]

# Bumps 50 um apart, VDD and VSS alternating, 7 x 4 over the die. Each configuration that includes this one gives
# the feed points of one bump phase.
[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# scan of the cluster's own flops
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the cluster's own flops are swapped for scan flops after the floorplan and stitched into group 0's chains after a first placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_test_controller.u_core_reset_synchronizer.second_stage"]
modes = ["func"]
reason = "each reset asserts without a clock and is released through a two-stage synchronizer in its domain; the ring side's copy of the core reset is synchronized to the ring domain, and sampled again by a two-stage synchronizer on ring_clk (u_core_reset_ring_view), so that the ring side sees it change only at its clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers are bypassed and the tester holds both resets still while it shifts and captures"

# the ring side's view of the core reset, back into the core side
[[crossing]]
scheme = "synchroniser"
from = ["u_test_controller.u_core_reset_ring_view.second_stage"]
modes = ["func"]
reason = "the ring side's view of the core reset changes only at ring_clk edges and enters the core side through a two-stage synchronizer on clk (u_ring_controller.u_ring_core.u_ring_view_sync)"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_controller.u_ring_side.request", "u_ring_controller.u_ring_core.acknowledge",
        "u_ring_controller.u_ring_core.core_active"]
modes = ["func"]
reason = "the four-phase handshake between the ring side on ring_clk and the core side on clk, each line through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.u_ring_side.request_node", "u_ring_controller.u_ring_side.request_operation",
        "u_ring_controller.u_ring_side.request_address", "u_ring_controller.u_ring_side.request_data",
        "u_ring_controller.u_ring_core.reply_refused", "u_ring_controller.u_ring_core.reply_data"]
modes = ["func"]
reason = "request and reply words are held while the handshake's synchronized request or acknowledge is high, and read only then"

# loops through the tiles
[[allow]]
what = "loop"
names = ["u_tile_r0c0", "u_tile_r0c1", "u_tile_r0c2", "u_tile_r0c3", "u_tile_r1c0", "u_tile_r1c1", "u_tile_r1c2", "u_tile_r1c3"]
reason = "the crossbars close loops through neighbouring tiles over side-to-side arcs; the tied straps cut each of them inside a switch box, and the constraints disable those arcs"
