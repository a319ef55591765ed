# Well taps and end caps

# Every row segment gets an end cap, which is a tap, at both ends. Partitions
# drop row segments under 14 um beside a macro, so that no cell stands in a
# sliver; the top keeps its 10 um strips, whose rows are tapped at both ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
