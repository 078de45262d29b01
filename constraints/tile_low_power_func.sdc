source constraints/tile_func.sdc
source constraints/tile_gate_bound.sdc
