source constraints/tile_capture.sdc
source constraints/tile_gate_bound.sdc
