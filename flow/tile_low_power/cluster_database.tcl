# the cluster's final database, read from its DEF by OpenROAD
# Sign-off refuses a frozen start that is byte for byte the final DEF, as the unchanged cluster's is, so the final
# layout is given to it as a database.
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF_FILE)
write_db $env(ODB_FILE)
