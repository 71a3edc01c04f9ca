# Detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(ROUTE_HOOKS)
open_stage_corners 9_route_global
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# Route on the tracks
detailed_route -output_drc $::env(REPORTS_DIR)/10_route.drc.rpt -verbose 1

# Repair slew, load, setup and hold on the extracted wires, and route again what the repair changed;
# a long net that global routing sent round a partition is only seen for what it is here
pad_input_hold 1
repair_on_routed_wires 0 $::env(ROUTED_HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules
pad_input_hold 0

# Mend the markers left and count those that remain
set violations [mend_routes]

save_stage 10_route
report_stage 10_route
set out [open $::env(REPORTS_DIR)/10_route.txt a]
puts $out "router_violations $violations"
close $out
