# Abstract and timing view of a placed partition, for the top

source $::env(FLOW_DIR)/common.tcl
open_stage 6_place_detail
set corner $::env(VIEW_CORNER)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

# Outline, pins and blocked layers, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef
}

# Take the driving cell off the clock port, which the model would count into every arc
foreach clock [all_clocks] {
  set_drive 0 [get_property $clock sources]
}

# Timing of this corner on placed wires with ideal clocks
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $folder/$::env(DESIGN)_$corner.lib
