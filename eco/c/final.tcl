# C-stepping database, netlist, parasitics and timing of the new paths

source $::env(FLOW_DIR)/common.tcl
set block_dir $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)

# Open the spliced layout at both corners
read_corner_libraries
read_def $block_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_clock_wires

# Check the cells' places and the router's rules on the whole layout
check_placement -verbose
detailed_route -check_only -output_drc $reports/final.drc.rpt
set violations [regexp -all {violation type:} [read [open $reports/final.drc.rpt]]]

# Save the database and netlist
write_db $block_dir/final.odb
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $block_dir/final.v

# Extract the layout as sign-off does, in a session of its own
set ::env(EXTRACT_DEF) $block_dir/final.def
set ::env(EXTRACT_SPEF) $block_dir/final.spef
exec {*}$::env(RUN_EXTRACTION) eco/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $block_dir/final.spef
}

# Lift the case analysis on the inputs, as sign-off reads slews on held nets too
foreach port [all_inputs] {
  unset_case_analysis $port
}

# Time the new paths: into the register's D pin, at each corner, setup and hold
set out [open $reports/final.txt w]
set register [get_cells $::env(ECO_C_REGISTER)]
set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -to $data -path_delay $side -corner $corner -sort_by_slack] 0]
    puts $out [format "new_path_%s_%s_ps %.1f" $check $corner [get_property $path slack]]
  }
}
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  foreach {check side} {setup max hold min} {
    puts $out [format "%s_%s_wns_ps %.1f" $check $corner [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
  }
}

# Take the worst slew and load of each new or rerouted net at the slow corner
set names [open $::env(ECO_C_NETS)]
set worst_slew 0.0
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  set slew 0.0
  foreach iterm [$net getITerms] {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts $out [format "net_slew_ps %-32s %.1f" [$net getName] $slew]
}
close $names
puts $out [format "new_net_worst_slew_ps %.1f" $worst_slew]
puts $out "router_violations $violations"
close $out

# Report the new paths in full
set paths $reports/final.paths.txt
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -to $data -fields {slew cap input_pins} -digits 1 >> $paths
    report_checks -corner $corner -path_delay $side -through [get_nets eco_c_full] -fields {slew cap input_pins} \
      -digits 1 >> $paths
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.txt
puts "final: [file tail $block_dir] written, $violations router violations, worst slew on the changed nets [format %.1f $worst_slew] ps"
if {$violations || $worst_slew > $::env(DATA_SLEW_LIMIT)} {
  utl::error FLW 92 "the change breaks the router's rules or the data slew limit of $::env(DATA_SLEW_LIMIT) ps"
}
