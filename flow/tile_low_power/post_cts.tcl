# insertion delay of the released tile
# The cluster's trees were balanced to the released tile's insertion. Behind the clock gates the tree is shallower,
# and its mean insertion came out 16 ps shorter at SS and 3 ps at FF than the released tile's (tile-lp-03 less its
# root buffers), so one buffer after the clock port brings it back within a few picoseconds at both corners.
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets clk] -buffer_name clk_insertion -net_name clk_insertion

source flow/tile/post_cts.tcl
