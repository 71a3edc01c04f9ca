# Clock insertion, skew and slew

source [file join [file dirname [info script]] session.tcl]
load_design
set name $::env(CHECK_NAME)

# Collect every pin on the clock nets, with the clock source ports, and the cells that pass a clock on
set network [get_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]]]
set tree_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend network $pin
    if {[get_property $pin direction] eq "output"} {
      dict set tree_cells [get_full_name [$pin instance]] 1
    }
  }
}
puts [format "clock_tree: %s %d pins on the clock trees, %d cells in them" $name [llength $network] \
  [dict size $tree_cells]]

# Judge the slew at every pin of the trees
set slews {}
foreach pin $network {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach slew $slews {
  if {[lindex $slew 0] > $::env(CLOCK_SLEW_LIMIT)} {
    incr over
  }
}
puts [format "clock_tree: %s slew %.1f ps at %s, %d pins over %s ps" $name {*}[lindex $slews 0] $over \
  $::env(CLOCK_SLEW_LIMIT)]
judge "$name clock slew" [lindex $slews 0 0] <= $::env(CLOCK_SLEW_LIMIT) ps

# Sort the sinks, where no clock leaves the cell, by clock; a hardened partition's pin is left to the flat run
set sinks {}
foreach pin $network {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
    continue
  }
  set instance [$pin instance]
  if {[dict exists $tree_cells [get_full_name $instance]]
      || [get_property $instance ref_name] in $::env(CHECK_BLOCKS)} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# Every register must be reached by a clock, but the spare flip-flops, whose clock pins are tied low
set reached {}
dict for {clock pins} $sinks {
  foreach pin $pins {
    dict set reached [get_full_name $pin] 1
  }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $::env(CHECK_BLOCKS)
      || [regexp {(^|/)spare_\d+_\d+_flop$} [get_full_name [$pin instance]]]} {
    continue
  }
  if {![dict exists $reached [get_full_name $pin]]} {
    incr unclocked
    puts "clock_tree: $name register clock pin [get_full_name $pin] has no clock"
  }
}
judge "$name registers without a clock" $unclocked <= 0

# Judge insertion and skew of the core clock by the late rising arrival at its sinks
set out [open $::env(CHECK_REPORT) w]
dict for {clock pins} $sinks {
  set arrivals [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "clock_tree: %s %s %d sinks, insertion %.1f ps at %s to %.1f ps at %s, skew %.1f ps" $name $clock \
    [llength $arrivals] $earliest $first $latest $last [expr {$latest - $earliest}]]
  puts $out "clock $clock sinks [llength $arrivals]"
  foreach arrival [concat [lrange $arrivals 0 9] [lrange $arrivals end-9 end]] {
    puts $out [format "  %8.1f %s" {*}$arrival]
  }
  if {$clock eq $::env(CORE_CLOCK)} {
    judge "$name $clock insertion" $latest <= $::env(INSERTION_LIMIT) ps
    judge "$name $clock skew" [expr {$latest - $earliest}] <= $::env(SKEW_LIMIT) ps
  }
}
if {![dict exists $sinks $::env(CORE_CLOCK)]} {
  judge "$name $::env(CORE_CLOCK) sinks" 0 > 0
}
puts $out "slew over $::env(CLOCK_SLEW_LIMIT) ps at $over pins; the worst:"
foreach slew [lrange $slews 0 19] {
  puts $out [format "  %8.1f %s" {*}$slew]
}
close $out
puts "session: complete"
