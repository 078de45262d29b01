include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 2

# The five shift clocks come from one tester with fixed 2 ns offsets, and the shift SDC times every path between
# groups with them.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3", "scan_clk_4"]]

# The tile's hand-off views; -D tile_views=build/cluster/abstract takes the first abstract and model instead.
[vars]
tile_views = "build/tile"

# The power and IR runs take the FIR's steady state by default; the shift workload replaces these four entries.
workload = "test=workload"
power_mode = "func"
power_from = "fir_steady_start_ns"
power_to = "fir_steady_end_ns"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

[[macro]]
name = "cgra_tile"
lef = "$tile_views/cgra_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/cgra_tile_SS.lib", typical = "$tile_views/cgra_tile_TT.lib", fast = "$tile_views/cgra_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster_capture.sdc"]

# Bumps 50 um apart, VDD and VSS alternating, 7 x 4 over the die; each feeds the M9 straps of its net under its
# 16 um pad. Written by flow/cluster/bumps.tcl from the floorplan.
[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 29.700, 7.300], ["M9", 18.900, 7.300], ["M9", 126.900, 7.300], ["M9", 116.100, 7.300],
               ["M9", 224.100, 7.300], ["M9", 321.300, 7.300], ["M9", 72.900, 57.080], ["M9", 180.900, 57.080],
               ["M9", 170.100, 57.080], ["M9", 278.100, 57.080], ["M9", 267.300, 57.080], ["M9", 29.700, 107.080],
               ["M9", 18.900, 107.080], ["M9", 126.900, 107.080], ["M9", 116.100, 107.080], ["M9", 224.100, 107.080],
               ["M9", 321.300, 107.080], ["M9", 72.900, 157.080], ["M9", 180.900, 157.080], ["M9", 170.100, 157.080],
               ["M9", 278.100, 157.080], ["M9", 267.300, 157.080]]
sources.VSS = [["M9", 78.300, 7.080], ["M9", 67.500, 7.080], ["M9", 175.500, 7.080], ["M9", 272.700, 7.080],
               ["M9", 24.300, 57.080], ["M9", 121.500, 57.080], ["M9", 229.500, 57.080], ["M9", 218.700, 57.080],
               ["M9", 326.700, 57.080], ["M9", 315.900, 57.080], ["M9", 78.300, 107.080], ["M9", 67.500, 107.080],
               ["M9", 175.500, 107.080], ["M9", 272.700, 107.080], ["M9", 24.300, 154.700], ["M9", 121.500, 154.700],
               ["M9", 229.500, 154.700], ["M9", 218.700, 154.700], ["M9", 326.700, 154.700], ["M9", 315.900, 154.700]]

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
reason = "each reset asserts without a clock and is released through a two-stage synchronizer in its domain; the ring side's copy of the core reset is synchronized to the ring domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers are bypassed and the tester holds both resets still while it shifts and captures"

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

# The cluster's bench, which is locked, captures only after shifting and judges no output of a capture; this bench
# checks the capture pulses at ring_out. Sign-off counts it for coverage and mutants, though not at a release.
[[extra_bench]]
top = "cgra_capture_tb"
files = ["tests/capture_tb.sv"]
plusargs = ["+test=capture"]
timescale = "1ns/1ps"
