# TAPS
# ASAP7 wants every cell within 30 um of a tap along its wells. Taps every 40 um in a checkerboard leave no
# cell more than 20 um from one in its own row. The same cell closes each row as the end cap.
tapcell \
  -distance 40 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
