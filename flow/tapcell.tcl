# TAPS AND END CAPS
# The kit's rule keeps every cell within 30 um of a tap along its wells. Taps stand every 25 um, and rows are cut at the macros' halos, so a short row beside a macro still gets its end caps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
