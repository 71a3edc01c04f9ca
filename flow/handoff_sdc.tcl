# Constraints of one mode for the hand-off

source $::env(FLOW_DIR)/common.tcl

# Take the grade from the caller alone, so that no default of the constraints picks it. The name differs
# from the constraints' own core_period, which they set at global level.
if {![info exists ::env(CORE_PERIOD)]} {
  utl::error FLW 94 "handoff: no CORE_PERIOD names the grade of $::env(SDC_FILE)"
}
set grade_period $::env(CORE_PERIOD)

# Load both corners on the extracted wires, as the budgets' reference register must suit both
read_corner_libraries
read_db $::env(HANDOFF_DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the constraints in this mode with the clock tree built, so that every port budget counts from
# a named register near the mean clock arrival, as at sign-off
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]

# Stop on any line that matches nothing. Pass by the notes on arcs that the fast libraries group apart,
# and the note that the top's case analysis on scan_en reaches the partitions' models, whose inside
# the timer cannot see.
set faults [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
set faults [lsearch -all -inline -not -regexp $faults {STA-(1122|3793)\]}]
if {[llength $faults]} {
  utl::error FLW 90 "constraints $::env(SDC_FILE): [llength $faults] lines match nothing or do nothing"
}

# Check that the constraints took the grade, and in func that the core clock got its period
if {![info exists ::core_period] || $::core_period != $grade_period} {
  utl::error FLW 96 "constraints $::env(SDC_FILE): the grade read is not the core period of $grade_period ps"
}
if {$::env(SIGNOFF_MODE) eq "func"} {
  set period [get_property [get_clocks clk] period]
  if {abs($period - $grade_period) > 0.5} {
    utl::error FLW 95 "constraints $::env(SDC_FILE): clk has a period of $period ps at a core period of $grade_period ps"
  }
}

# Write them flat, with a title line ahead of the writer's own
set file $::env(HANDOFF_OUTPUT)
write_sdc -digits 3 $file
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "# $::env(DESIGN), mode $::env(SIGNOFF_MODE), core period $grade_period ps, from $::env(SDC_FILE) by flow/handoff_sdc.tcl"
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $file"
