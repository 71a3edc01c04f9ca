# Data slew at every pin from one SPEF

source $::env(FLOW_DIR)/common.tcl
set mode $::env(SIGNOFF_MODE)

# Open the routed level at the slow corner with the given parasitics
read_libraries
if {[string match *.def $::env(ECO_LAYOUT)]} {
  read_def $::env(ECO_LAYOUT)
} else {
  read_db $::env(ECO_LAYOUT)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

# Lift the case analysis on the inputs, as the ECO and sign-off judge held nets too
foreach port [all_inputs] {
  unset_case_analysis $port
}

# Leave out the clock network, which has its own limit
set clock_nets {}
foreach net [dict get [clock_network] nets] {
  dict set clock_nets [$net getName] 1
}

# Write the slow-corner slew of every pin on a data net
set out [open $::env(SLEW_TABLE) w]
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew ne ""} {
      puts $out "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$net getName]\t$slew"
      incr pins
    }
  }
  foreach bterm [$net getBTerms] {
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew ne ""} {
      puts $out "[$bterm getName]\t[$net getName]\t$slew"
      incr pins
    }
  }
}
close $out
puts "slews: $::env(DESIGN) $mode, $pins data pins from $::env(ECO_SPEF) written to $::env(SLEW_TABLE)"
