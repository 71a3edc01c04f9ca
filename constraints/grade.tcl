# Speed grade of the core clock, read by every level's constraints
#
# One layout is sold at two grades: 1.1 GHz (a 909 ps period) and 1.0 GHz (1000 ps). The layouts are built
# for the faster grade. A run names the grade by CORE_PERIOD, in ps, as a Tcl or an environment variable;
# without it the constraints are the 1.1 GHz grade's.
set core_period 909
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$core_period ni {909 1000}} {
  error "grade: CORE_PERIOD is $core_period ps, and only 909 and 1000 are grades"
}

# Partition port budgets (specification, section Partition budgets). A path from a register in one partition
# to a register in another has the period less 30 ps of setup uncertainty. The sending partition's share
# runs from its clock to its output pin, the top's 180 ps carries the wire, the repeaters and the skew
# between the two port registers, and the receiving partition's share runs from its input pin to its
# register. An output delay is the period less the uncertainty less the sending share, an input delay the
# period less the uncertainty less the receiving share.
set partition_shares {1000 {370 420} 909 {327 372}}
lassign [dict get $partition_shares $core_period] sending_share receiving_share
set partition_output_delay [expr {$core_period - 30 - $sending_share}]
set partition_input_delay [expr {$core_period - 30 - $receiving_share}]
