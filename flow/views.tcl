# Abstract and timing view of a routed partition, for the top

source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

# One corner in the session, so that the view gets this corner's delays alone
read_libraries
read_db $::env(RESULTS_DIR)/final.odb

# Constraints without the driving cells, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Outline, pins and blocked layers, once. Where the top may cross the partition on a layer, that layer
# shows the partition's own shapes, taken from a second abstract written without the blockage that
# kept the partition's wires off it; every other layer is blocked whole, as usual.
if {$corner eq "slow"} {
  set lef $folder/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set crossing $::env(TOP_CROSSING_LAYER)
  if {$crossing ne ""} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $crossing} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    write_abstract_lef -bloat_factor 10 $folder/shapes.lef
    set pattern [format {(\n\s*LAYER %s ;\n(?:\s*RECT[^\n]*\n)+)} $crossing]
    set channel [open $folder/shapes.lef]
    set text [read $channel]
    close $channel
    regexp -start [string first "\n  OBS" $text] $pattern $text -> shapes
    set channel [open $lef]
    set text [read $channel]
    close $channel
    regexp -indices -start [string first "\n  OBS" $text] $pattern $text -> place
    set channel [open $lef w]
    puts -nonewline $channel [string replace $text {*}$place $shapes]
    close $channel
    file delete $folder/shapes.lef
    puts "views: $crossing of the abstract shows the partition's own shapes"
  }
}

# Timing of this corner on the extracted wires, with the clock tree propagated
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $folder/$::env(DESIGN)_$corner.lib
