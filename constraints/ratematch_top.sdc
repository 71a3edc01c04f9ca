# Top level constraints

# Select the mode
# The flow reads this file without SIGNOFF_MODE and gets the functional clocks with scan_en left free,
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
set pclk_period 10000

# Core clock, from the clock spine at the southwest corner
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Configuration clock, asynchronous to the core clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Crossings between the clocks
# Bound the core-to-configuration crossings to one core period: the handshake holds its data for two
# destination cycles at least, so one core period keeps the bits of a word together at capture.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
# Drop their hold checks: the clocks have no phase relation, and the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound the configuration-to-core crossings in the same way, for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
# Drop their hold checks, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Test controls
if {$mode eq "func"} {
  # Hold scan and test mode off in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold scan enable and test mode on while the chains shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Hold test mode off in the flow, which times the functional clocks
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set configuration [at_mean_arrival pclk]
proc budget_inputs {outside max ports} {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc budget_outputs {outside max ports} {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Resets
budget_inputs $core [expr {$clk_period / 2.0}] [get_ports rst_n]
budget_inputs $configuration [expr {$pclk_period / 2.0}] [get_ports presetn]

# Ingest stream from the encoder
set encoder [expr {$mode eq "shift" ? $clk_period / 2.0 : 400}]
budget_inputs $core $encoder [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
budget_outputs $core $encoder [get_ports s_axis_tready]

# Mapper stream
set mapper [expr {$mode eq "shift" ? $clk_period / 2.0 : 500}]
budget_inputs $core $mapper [get_ports m_axis_tready]
budget_outputs $core $mapper [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tkeep* m_axis_tuser*}]

# Configuration bus and interrupt
set fabric [expr {$mode eq "shift" ? $pclk_period / 2.0 : 4500}]
budget_inputs $configuration $fabric [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
budget_outputs $configuration $fabric [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# Test ports, at half the period of the chains' clock: bits 0 to 19 on clk, bit 20 on pclk
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
budget_inputs $core [expr {$clk_period / 2.0}] [get_ports $core_scan_in]
budget_outputs $core [expr {$clk_period / 2.0}] [get_ports $core_scan_out]
budget_inputs $configuration [expr {$pclk_period / 2.0}] [get_ports {scan_in[20]}]
budget_outputs $configuration [expr {$pclk_period / 2.0}] [get_ports {scan_out[20]}]

# Scan enable and test mode, timed from the core clock; their paths into pclk registers are bounded as crossings
budget_inputs $core [expr {$clk_period / 2.0}] [get_ports {scan_en test_mode}]

# Scan paths outside shift mode
# Scan data moves only while scan_en is high, at the shift period, and shift mode times these ports at that
# period, so the core chains' ports get ten core cycles, one shift period at 1.0 GHz and 9.09 ns at
# 1.1 GHz, which lies within it. The pclk chain runs at the shift period already.
if {$mode ne "shift"} {
  # Give the paths from the core chains' scan inputs ten core cycles
  set_multicycle_path -setup 10 -from [get_ports $core_scan_in]
  # Keep their hold check at the launching edge
  set_multicycle_path -hold 9 -from [get_ports $core_scan_in]
  # Give the paths to the core chains' scan outputs ten core cycles
  set_multicycle_path -setup 10 -to [get_ports $core_scan_out]
  # Keep their hold check at the launching edge
  set_multicycle_path -hold 9 -to [get_ports $core_scan_out]
}
if {$mode eq "flow"} {
  # Give the free scan enable of the flow ten core cycles too, as it switches at the shift period
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # Keep its hold check at the launching edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # Bound its paths into the configuration registers by the shift period too, since the crossing bound
  # of one core period above counts the core clock's insertion delay, which the port budget carries once
  # the tree is built
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $pclk_period
}
