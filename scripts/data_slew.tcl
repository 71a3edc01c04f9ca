# Worst data slew of a level

source [file join [file dirname [info script]] session.tcl]
load_design
set name $::env(CHECK_NAME)

# Lift the case analysis on the inputs, since sign-off judges held nets too
foreach port [all_inputs] {
  unset_case_analysis $port
}

# Leave out the pins of the clock network, which has its own limit
set clock_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set clock_pins [get_full_name $pin] 1
  }
}
puts "data_slew: $name [dict size $clock_pins] clock pins left out"

# Rank every data pin by its slow-corner slew
set slews {}
foreach pin [concat [get_pins *] [get_ports *]] {
  if {[dict exists $clock_pins [get_full_name $pin]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    lappend slews [list $slew [get_full_name $pin] $pin]
  }
}
if {![llength $slews]} {
  error "no data pin has a slew"
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "data_slew: %s %d data pins, worst slew %.1f ps at %s" $name [llength $slews] {*}[lrange [lindex $slews 0] 0 1]]

# Hold buffers by name, as the cell mix check counts them
proc is_hold_buffer {instance} {
  expr {[regexp {^(branch_)?hold\d+$} [get_full_name $instance]] && [regexp {^(BUF|HB)} [get_property $instance ref_name]]}
}

# Describe a pin: its cell, whether the cell is a hold buffer and its worst input slew
proc pin_line {kind pin} {
  if {[get_property $pin is_port]} {
    return [join [list $kind [get_full_name $pin] - port 0 [format %.2f [get_property $pin slew_max]]] "\t"]
  }
  set instance [$pin instance]
  set worst_input 0.0
  foreach other [get_pins -of_objects $instance] {
    if {[get_property $other direction] eq "input" && [get_property $other slew_max] ne ""} {
      set worst_input [expr {max($worst_input, [get_property $other slew_max])}]
    }
  }
  return [join [list $kind [get_full_name $pin] [get_full_name $instance] [get_property $instance ref_name] \
    [is_hold_buffer $instance] [format %.2f [get_property $pin slew_max]] [format %.2f $worst_input]] "\t"]
}

# Write the worst pins, then the worst one's net, driver and loads, with its capacitance and the paths through it
set out [open $::env(CHECK_REPORT) w]
foreach item [lrange $slews 0 9] {
  puts $out [join [list worst [format %.2f [lindex $item 0]] [lindex $item 1]] "\t"]
}
set pin [lindex $slews 0 2]
set net [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [$pin net]]}]
set driver ""
set loads {}
set iterator [$pin connected_pin_iterator]
while {[$iterator has_next]} {
  set other [$iterator next]
  if {[get_property $other direction] eq "output" || ([get_property $other is_port]
      && [get_property $other direction] eq "input")} {
    set driver $other
  } else {
    lappend loads $other
  }
}
$iterator finish
if {$driver eq ""} {
  error "the net $net of the worst pin has no driver"
}
puts $out [pin_line driver $driver]
foreach load $loads {
  puts $out [pin_line load $load]
}

sta::redirect_string_begin
report_net -digits 2 $net
set text [sta::redirect_string_end]
foreach kind {Pin Wire Total} {
  if {![regexp "$kind capacitance: (\[0-9.]+)" $text -> value]} {
    error "no $kind capacitance of $net in its report"
  }
  puts $out [join [list capacitance [string tolower $kind] $value] "\t"]
}
puts $out [join [list net $net [llength $loads]] "\t"]

sta::redirect_string_begin
report_checks -path_delay max -through $pin -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $pin -fields {slew cap fanout} -digits 1
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  puts $out "path\t$line"
}
close $out
puts "data_slew: $name worst pin's net $net, [llength $loads] loads, driver [get_full_name $driver]"
puts "data_slew: $name wrote $::env(CHECK_REPORT)"
puts "session: complete"
