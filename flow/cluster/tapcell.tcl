# rows and taps
# Rows are cut 2 um short of every tile. What is left of a row in a vertical channel (under 8 um) is removed, so
# those channels carry only wires, and cells stay in the bands and the horizontal channel.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 8
