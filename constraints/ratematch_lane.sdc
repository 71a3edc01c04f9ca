# Lane partition constraints

# Select the mode
# The flow reads this file without SIGNOFF_MODE and gets the functional clock with scan_en left free,
# so that placement and hold repair also see the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# Speed grade: the core period and the partition budgets
source constraints/grade.tcl
set clk_period [expr {$mode eq "shift" ? 10000 : $core_period}]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Hold scan and test mode off in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold scan enable and test mode on while the chains shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Hold test mode off in the flow, which times the functional clock
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the macro derate to 10%, because the register file has a typical Liberty view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc budget_inputs {outside max ports} {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc budget_outputs {outside max ports} {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Reset from the top's reset tree
budget_inputs $outside $partition_input_delay [get_ports rst_n]

# Ingest and block parameters from the top
budget_inputs $outside $partition_input_delay [get_ports {ingest_valid ingest_header ingest_last ingest_data*}]
budget_inputs $outside $partition_input_delay [get_ports -filter "direction == input" block_*]
budget_outputs $outside $partition_output_delay [get_ports {ingest_credit block_credit block_done}]

# Emit beats to the output partition
budget_outputs $outside $partition_output_delay [get_ports {emit_valid emit_data* emit_bits* emit_first emit_last emit_tag*}]
budget_inputs $outside $partition_input_delay [get_ports emit_credit]

# Test ports, at half the clock period
budget_inputs $outside [expr {$clk_period / 2.0}] [get_ports {scan_en test_mode scan_in*}]
budget_outputs $outside [expr {$clk_period / 2.0}] [get_ports scan_out*]
