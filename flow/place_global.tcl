# Global placement, scan stitching and repair before the clock tree

source $::env(FLOW_DIR)/common.tcl
open_stage 4_power
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# First placement, to stitch the scan chains by place
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)
source $::env(FLOW_DIR)/stitch.tcl

# Buffers at the ports, then placement for timing with the chains in
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)

# Repair slew, load and fan-out, then setup, with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

set checks_legalized 0
source $::env(FLOW_DIR)/checks.tcl
save_stage 5_place_global
report_stage 5_place_global
