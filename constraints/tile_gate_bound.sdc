# side-input bound at the clock gates
# The output buffers' spare entries sit behind clock gates whose enables take the neighbour's ready. The tile's own
# share of a side input's budget, which its constraints put on the paths to register data pins, is put on the paths
# to the gates' enable pins as well, with the same value.
set gated_side_inputs {}
foreach side {n e s w} {
  lappend gated_side_inputs ${side}_in_data* ${side}_in_valid* ${side}_out_ready*
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set_max_delay [expr {385 + 380}] -through [get_ports $gated_side_inputs] -to $gate_enables
