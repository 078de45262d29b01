include = "signoff/cluster_spares_base.toml"
name = "cluster_spares_trial"
design = "designs/cluster_spares_trial.json"

# The trial is not released. It sets the revision to 2 on a copy of the routed cluster, against a copy of the
# sources with the revision at 2, by moving each changed bit to the other tie cell of its pair.
[files]
synth = "build/cluster_spares_trial/synth.v"
def = "build/cluster_spares_trial/6_final.def"
gds = "build/cluster_spares_trial/6_final.gds"

# a metal-only change on release 2.1's cluster
[frozen]
start = "build/cluster_spares/6_final.def"
keep = ["base_layers", "ports", "pin_order"]
reason = "a metal-only change keeps every cell of the base in its place, fill included, and the SoC's wiring reaches the same ports in the same order along each edge"

# two bits change, and no cell is added or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
