# Taps and power grid

source $::env(FLOW_DIR)/common.tcl
open_stage 3_scan

# Taps, rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width $::env(ROW_MIN_WIDTH)

# Supply connections and grid
source $::env(PDN_TCL)
pdngen

# Remove the blockages that the grid script set for the grid alone
if {[info exists grid_blockages]} {
  foreach blockage $grid_blockages {
    odb::dbObstruction_destroy $blockage
  }
}

save_stage 4_power
report_stage 4_power
