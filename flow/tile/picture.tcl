set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $env(DEF_FILE)
# The committed picture takes a coarser resolution.
set resolution [expr {[info exists env(IMAGE_RESOLUTION)] ? $env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $env(IMAGE)
