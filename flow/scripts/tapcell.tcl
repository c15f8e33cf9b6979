# Taps and end caps

# Cut the rows 2 um around every macro, which is the macro halo, then place a
# tap every 25 um in a checkerboard so no cell is beyond the 30 um tap rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
