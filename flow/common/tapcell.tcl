# ============================================================================
# tapcell.tcl
# Row cuts round macros and well taps
# ============================================================================

# Taps every 20 um in a checkerboard keep every cell within 10 um of a tap
# on both wells, well inside the kit's 30 um. Rows stop a halo short of each
# macro, and a row piece shorter than 3 um is removed, because it would hold
# little more than its two end taps.
set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance        20 \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width   3
