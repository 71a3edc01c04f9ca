# C-stepping new paths at a speed grade

source $::env(FLOW_DIR)/common.tcl

# Open the C layout and its parasitics at both corners
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(NEW_PATHS_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_clock_wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(NEW_PATHS_SPEF)
}

# Lift the case analysis on the inputs, as the C layout's own timing does
foreach port [all_inputs] {
  unset_case_analysis $port
}

# Report the core clock's period, which must be the grade's
set failed 0
set period [get_property [get_clocks clk] period]
puts [format "new_paths: clock clk period %.1f ps, grade %s ps" $period $::env(CORE_PERIOD)]
if {abs($period - $::env(CORE_PERIOD)) > 0.05} {
  puts "new_paths: FAIL the constraints do not run clk at the grade's period"
  incr failed
}

# Judge the new paths into the register's D pin, at each corner, setup and hold
set out [open $::env(NEW_PATHS_REPORT) w]
puts $out [format "core_period_ps %.1f" $period]
set register [get_cells $::env(ECO_C_REGISTER)]
set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -to $data -path_delay $side -corner $corner -sort_by_slack] 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    incr failed [expr {$verdict eq "FAIL"}]
    puts $out [format "new_path_%s_%s_ps %.1f" $check $corner $slack]
    puts [format "new_paths: %s %s %s slack %.1f ps from %s -> %s" $corner $check [get_full_name $data] $slack \
      [get_full_name [get_property $path startpoint]] $verdict]
  }
}
close $out

# Write the paths in full beside the figures
set paths [file rootname $::env(NEW_PATHS_REPORT)].paths.txt
file delete $paths
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -to $data -fields {slew cap input_pins} -digits 1 >> $paths
  }
}

puts "new_paths: $failed failed"
if {$failed} {
  utl::error FLW 94 "the C change's new paths fail at a core period of $::env(CORE_PERIOD) ps"
}
