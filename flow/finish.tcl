# Antennas, fill, the final database and its routed timing

source $::env(FLOW_DIR)/common.tcl
open_stage_corners 10_route
set_layers

# Check antennas; the kit's technology file has no antenna rules, so this is expected to find none
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final.antenna.rpt]

# Fill the gaps in the rows and join the new cells to the supplies; the taps stand since the grid stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what breaks the routing rules after fill
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final.drc.rpt
set violations [regexp -all {violation type:} [read [open $::env(REPORTS_DIR)/final.drc.rpt]]]

# Save the final database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/final.v

# Time the routed layout on extracted wires at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
report_stage final
report_corners $::env(REPORTS_DIR)/final.txt
report_worst_paths $::env(REPORTS_DIR)/final.paths.txt 20
report_endpoints $::env(REPORTS_DIR)/final.endpoints.tsv
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $::env(REPORTS_DIR)/final.paths.txt
report_clock_tree $::env(REPORTS_DIR)/final.clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final.limits.txt
set out [open $::env(REPORTS_DIR)/final.txt a]
puts $out "antenna_violations $antennas"
puts $out "router_violations_after_fill $violations"
close $out
