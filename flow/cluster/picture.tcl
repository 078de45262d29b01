set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $env(CLUSTER_TILE_LEF)
read_def $env(DEF_FILE)

# cells and tiles without the supply mesh, which would cover them
# The committed picture takes a coarser resolution.
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(IMAGE)
