# first tile abstract
# Size, pins, supply straps and obstructions of the tile's floorplan, for the cluster's floorplan before the tile
# has its hand-off views.
read_db $env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $env(LEF_FILE)
