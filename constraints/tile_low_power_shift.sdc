source constraints/tile_shift.sdc
