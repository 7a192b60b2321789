# TAPS
# The kit wants every cell within 30 um of a tap. The end caps are taps too, so every row piece,
# the short ones in the macro channels included, has one at each end.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
