# Top rows and taps

# Row pieces under 14 um, in the channels between lanes and beside the memories, are removed. The tap rule could not be
# met in them, and the channels between lanes take no cells by design.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
