# spare groups at their committed sites
# The hook runs after global placement, so the floorplan's tie repair and the scan swap are done and the chains
# are stitched without the spare flops. Detailed placement then moves the placed cells off the fixed groups.
source flow/spares/groups.tcl

set sites [open $::env(SPARE_SITES)]
set groups 0
while {[gets $sites line] >= 0} {
  if {[string match #* $line] || [string match group* $line]} {
    continue
  }
  lassign [split $line \t] group x_um y_um
  set box [spare_group_create $group $x_um $y_um]
  puts [format "spare group: %s at %.3f %.3f, box %.3f %.3f %.3f %.3f" $group $x_um $y_um {*}$box]
  incr groups
}
close $sites
global_connect
puts "spare groups: $groups created"
