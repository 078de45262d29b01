include = "signoff/tile.limits.toml"
name = "tile_spares"
design = "designs/tile.json"

# The power and IR runs take the FIR's steady state by default; the shift workload replaces all four entries.
[vars]
layout = "build/tile_spares"
stage = "6_final"
workload = "test=workload"
power_mode = "func"
power_from = "fir_steady_start_ns"
power_to = "fir_steady_end_ns"

# the low-power tile's netlist in the compact tile's outline, with spare groups; -D stage=3_place gives the placed
# netlist to the logic checks
[files]
synth = "build/tile_low_power/synth.v"
def = "$layout/$stage.def"
gds = "$layout/6_final.gds"

# ports and the order of the pins along each edge as in the low-power tile
[frozen]
start = "build/tile_low_power/6_final.def"
keep = ["ports", "pin_order"]
reason = "the tile is placed under the cluster where the released tiles were, so every side keeps its pins in the order that faces the neighbour's; only the outline, the spare groups and the cells' places change"

# the compact tile's outline, set as figures: a 66.42 um core and a 68.58 um die (4,703.2 um2)
[[goal]]
figure = "die_area_um2"
max = 4710

# power on the FIR workload, spares counted, release 1.3's goal
[[goal]]
figure = "power_mw"
max = 6.07

[[mode]]
name = "func"
sdc = ["constraints/tile_low_power_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_low_power_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_low_power_capture.sdc"]

# neighbour ports, from the specification's I/O budgets
[[timing.port]]
name = ["n_in_data*", "n_in_valid*", "n_out_ready*", "e_in_data*", "e_in_valid*", "e_out_ready*",
        "s_in_data*", "s_in_valid*", "s_out_ready*", "w_in_data*", "w_in_valid*", "w_out_ready*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["n_out_data*", "n_out_valid*", "n_in_ready*", "e_out_data*", "e_out_valid*", "e_in_ready*",
        "s_out_data*", "s_out_valid*", "s_in_ready*", "w_out_data*", "w_out_valid*", "w_in_ready*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after a first placement"
