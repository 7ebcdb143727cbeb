# TAPCELL_TCL: taps every 25 um (sign-off wants one within 30 um); rows are cut 2 um round the macros,
# and row pieces under 14 um (pin channels, gaps between banks) are dropped, since they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
