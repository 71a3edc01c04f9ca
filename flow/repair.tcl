# Timing repair behind the clock tree, at the slow and the fast corner

source $::env(FLOW_DIR)/common.tcl
open_stage_corners 7_cts
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# Repair slew and load, then setup, then hold with a margin for the routed wires to come
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
pad_input_hold 1

# Keep hold buffers off the nets of the ports in HOLD_FREE_PORTS, whose hold the top pads at its own
# port. A buffer there delays every path from the port, the setup-critical ones too.
if {$::env(HOLD_FREE_PORTS) ne ""} {
  foreach port [get_ports $::env(HOLD_FREE_PORTS)] {
    set_dont_touch [get_nets -of_objects $port]
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
delay_port_branches
pad_input_hold 0

# Legalize what the repair added or resized, and join new cells to the supplies
detailed_placement
global_connect
check_placement -verbose
set checks_legalized 1
source $::env(FLOW_DIR)/checks.tcl

estimate_parasitics -placement
report_worst_paths $::env(REPORTS_DIR)/8_repair.paths.txt 20
report_endpoints $::env(REPORTS_DIR)/8_repair.endpoints.tsv
report_clock_tree $::env(REPORTS_DIR)/8_repair.clock.txt
save_stage 8_repair
report_stage 8_repair
report_corners $::env(REPORTS_DIR)/8_repair.txt
