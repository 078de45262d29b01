# insertion delay of the released tile
# The cluster's trees were balanced to the released tile's insertion. Behind the clock gates the tree is shallower,
# and the mean insertion came out 29 ps shorter at SS and 14 ps at FF, so two buffers after the clock port bring it
# back to the released figure.
foreach stage {1 2} {
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets clk] -buffer_name clk_insertion -net_name clk_insertion
}

source flow/tile/post_cts.tcl
