# Clock path of the latest registers

source [file join [file dirname [info script]] session.tcl]
load_design
set name $::env(CHECK_NAME)
set clock_name $::env(CORE_CLOCK)
if {![llength [get_clocks -quiet $clock_name]]} {
  error "no clock $clock_name in the constraints"
}

# Find the partition instances of the top
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
puts "clock_path: $name partition instances: $partitions"

# Collect the sinks of the core clock as the clock-tree check does: input pins on the clock nets of cells
# that pass no clock on
set tree_cells {}
set network {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend network $pin
    if {[get_property $pin direction] eq "output"} {
      dict set tree_cells [get_full_name [$pin instance]] 1
    }
  }
}
set sinks {}
foreach pin $network {
  if {[get_property $pin direction] ne "input" || [dict exists $tree_cells [get_full_name [$pin instance]]]} {
    continue
  }
  if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {![llength $sinks]} {
  error "no sinks of $clock_name"
}
set sinks [lsort -real -decreasing -index 0 $sinks]
puts [format "clock_path: %s %d sinks of %s, latest %.1f ps at %s" $name [llength $sinks] $clock_name \
  {*}[lindex $sinks 0]]

# Write the count, median and latest arrival of the sinks of each partition and of the top's own
set groups {}
foreach sink $sinks {
  set group [lindex [split [lindex $sink 1] /] 0]
  dict lappend groups [expr {$group in $partitions ? $group : "own"}] [lindex $sink 0]
}
set out [open $::env(CHECK_REPORT) w]
dict for {group arrivals} $groups {
  set arrivals [lsort -real $arrivals]
  puts $out [join [list group $group [llength $arrivals] [format %.2f [lindex $arrivals 0]] \
    [format %.2f [lindex $arrivals [expr {[llength $arrivals] / 2}]]] [format %.2f [lindex $arrivals end]]] "\t"]
}

# Pick the sinks to trace: the latest, the latest in each partition and any named in TRACE_SINKS
set traces [list latest [lindex $sinks 0 1]]
foreach partition $partitions {
  foreach sink $sinks {
    if {[string first "$partition/" [lindex $sink 1]] == 0} {
      lappend traces "latest_$partition" [lindex $sink 1]
      break
    }
  }
}
if {[info exists ::env(TRACE_SINKS)]} {
  set count 0
  foreach sink $::env(TRACE_SINKS) {
    set pin [get_pins -quiet $sink]
    if {[llength $pin] != 1} {
      error "no pin $sink to trace"
    }
    lappend traces "named_[incr count]" [get_full_name $pin]
  }
}

# Leaf pins on the net of a pin, with the driver first
proc net_pins {pin} {
  set driver ""
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other is_hierarchical]} {
      continue
    }
    if {[get_property $other direction] eq "output" || [get_property $other is_port]} {
      set driver $other
    } else {
      lappend loads $other
    }
  }
  $iterator finish
  return [list $driver $loads]
}

# Arrival and slew of one pin in one transition
proc timing_of {pin rise_fall} {
  return [list [get_property $pin arrival_max_$rise_fall] [get_property $pin slew_max_$rise_fall]]
}

# Walk each traced sink back to the clock port, one line a pin, and write the lines port first
foreach {label sink} $traces {
  set pin [get_pins $sink]
  set rise_fall rise
  set lines {}
  for {set step 0} {$step < 200} {incr step} {
    lassign [timing_of $pin $rise_fall] arrival slew
    set instance [$pin instance]
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property $instance ref_name]}]
    set owner [expr {[get_property $pin is_port] ? "-" : [get_full_name $instance]}]
    set net [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [$pin net]]}]
    lassign [net_pins $pin] driver loads
    set fanout [llength $loads]
    lappend lines [join [list pin $label [get_full_name $pin] $owner $cell [get_property $pin direction] $rise_fall \
      [format %.2f $arrival] [format %.2f $slew] $net $fanout] "\t"]
    if {[get_property $pin is_port]} {
      break
    }
    if {[get_property $pin direction] eq "input"} {
      if {$driver eq ""} {
        error "[get_full_name $pin] has no driver"
      }
      set pin $driver
      continue
    }

    # Step through the cell to its clock input; an inverting cell flips the edge
    set input ""
    foreach candidate [get_pins -of_objects $instance] {
      if {[get_property $candidate name] in {CLK A}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "$owner ($cell) has no clock input that the trace knows"
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      set rise_fall [expr {$rise_fall eq "rise" ? "fall" : "rise"}]
    }
    set pin $input
  }
  if {![get_property $pin is_port]} {
    error "the trace of $sink stopped at [get_full_name $pin] before a port"
  }
  foreach line [lreverse $lines] {
    puts $out $line
  }
  puts [format "clock_path: %s %s %s traced through %d pins" $name $label $sink [llength $lines]]
}
close $out
puts "clock_path: $name wrote $::env(CHECK_REPORT)"
puts "session: complete"
