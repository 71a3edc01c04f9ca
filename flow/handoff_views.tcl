# Abstract and timing view of a level for the hand-off

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(HANDOFF_FOLDER)
set design $::env(DESIGN)

# Load one corner in the session, so that the view gets this corner's delays alone
read_libraries
read_db $::env(HANDOFF_DATABASE)

# Read the constraints without their driving cells, as the partitions' views are written, so that no arc
# of the model carries the clock port's driver. An empty command in place of set_driving_cell also drops
# the lines of a file that the constraints source, as the B constraints source the A ones.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints

# Write the abstract once, with every routing layer blocked over the outline
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# Write the timing model of this corner on the extracted wires, with the clock tree propagated
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
puts "handoff: wrote the $corner view of $design"
