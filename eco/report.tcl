# Data slew and hold of a routed level under the B-stepping targets

source $::env(FLOW_DIR)/common.tcl
set mode $::env(SIGNOFF_MODE)
set name "$::env(DESIGN) $::env(ECO_SIDE) $mode"
set limit $::env(DATA_SLEW_LIMIT)

# Open the routed level at both corners with its extracted parasitics
read_corner_libraries
if {[string match *.def $::env(ECO_LAYOUT)]} {
  read_def $::env(ECO_LAYOUT)
} else {
  read_db $::env(ECO_LAYOUT)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Take setup and hold of the mode at each corner, with the worst paths
set figures {}
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  foreach {check side} {setup max hold min} {
    lappend figures ${check}_${corner}_wns_ps [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
  }
}
sta::redirect_string_begin
foreach corner {fast slow} {
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end
}
report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1
report_checks -corner slow -path_delay max -group_path_count 10 -format end
set paths [sta::redirect_string_end]

# Lift the case analysis before the slews are read: sign-off also judges nets that it holds constant
foreach port [all_inputs] {
  unset_case_analysis $port
}

# Collect the clock network, whose nets are held to the clock limit instead
set clock_nets {}
foreach net [dict get [clock_network] nets] {
  dict set clock_nets [$net getName] 1
}

# Find the worst slew on every data net, at any of its pins
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    }
  }
  lappend nets [list $worst [$net getName] [llength [$net getITerms]] $driver]
}
set nets [lsort -real -decreasing -index 0 $nets]
set over 0
foreach net $nets {
  if {[lindex $net 0] > $limit} {
    incr over
  }
}

# Print the figures, the worst nets and the paths
set out [open $::env(ECO_REPORT) w]
foreach channel [list stdout $out] {
  puts $channel [format "report: %s data_slew_max_ps %.1f %s" $name {*}[lrange [lindex $nets 0] 0 1]]
  puts $channel [format "report: %s data_nets_over_%g_ps %d" $name $limit $over]
  foreach {figure value} $figures {
    puts $channel [format "report: %s %s %.1f" $name $figure $value]
  }
}
puts $out "\nworst data nets: slew_ps net pins driver"
foreach net [lrange $nets 0 39] {
  puts $out [format "%8.1f %s %d %s" {*}$net]
}
puts $out $paths
close $out
sta::redirect_file_append_begin $::env(ECO_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
