# Clock tree of a partition

source $::env(FLOW_DIR)/common.tcl
open_stage 6_place_detail
set_dont_use $::env(DONT_USE_CELLS)
set_layers
set_clock_wires
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Take the macros' clock pins off the clock while the tree is built
# The tree builder would give them leaves of their own, balanced by estimate; they are hung on the
# register tree below instead, so that they are clocked with the registers that they talk to.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# Take the gates in front of macro clock pins off the tree too: each drives one macro pin alone
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    lappend macro_gates [list [lindex $sinks 0] $inst]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins and [llength $macro_gates] macro clock gates held off the tree"

# Build the tree, with a buffer at least every CTS_BUFFER_DISTANCE um where the level sets it
set distance {}
if {$::env(CTS_BUFFER_DISTANCE) ne ""} {
  set distance [list -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$distance -apply_ndr none

# Find the buffers of the ungated tree: those reached from the clock port through buffers alone
set tree_buffers {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_buffers $inst
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts "cts: [llength $tree_buffers] buffers on the ungated tree"

# Take the registers' median clock arrival as the aim for the macros
estimate_parasitics -placement
set arrivals {}
foreach iterm [dict get [clock_network] sinks] {
  lappend arrivals [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set aim [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: registers clocked at %.1f ps (median)" $aim]

# Hang each macro clock pin on the register tree: a buffer beside the pin drives it alone (25 fF, more
# than a leaf's own size drives in time, and one net a pin keeps the router from joining the two pins
# inside the macro's edge). Of the nets into and out of the nearest buffers of the ungated tree, it is
# fed from the one that clocks the pin nearest the registers' median within the slew aim.
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set slew_aim [expr {0.85 * $::env(CLOCK_SLEW_LIMIT)}]
set count 0
foreach entry [concat [lmap pin $macro_pins {list $pin ""}] $macro_gates] {
  lassign $entry pin gate
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach tree_buffer $tree_buffers {
    lassign [$tree_buffer getLocation] buffer_x buffer_y
    lappend ranked [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $tree_buffer]
  }
  set candidates {}
  foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(MACRO_CLOCK_CANDIDATES) - 1}]] {
    foreach term {A Y} {
      set candidate [[[lindex $item 1] findITerm $term] getNet]
      if {$candidate ni $candidates} {
        lappend candidates $candidate
      }
    }
  }

  # A gated pin keeps its gate, sized for the pin and moved beside it; a free pin gets a buffer
  if {$gate ne ""} {
    set buffer $gate
    $buffer swapMaster $gate_master
    set input CLK
    [$pin getNet] setSigType CLOCK
  } else {
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set input A
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Try each candidate by the timer
  set choice ""
  foreach candidate $candidates {
    [$buffer findITerm $input] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
    set slew [expr {max([get_property [sta::db_to_sta_pin [$buffer findITerm $input]] slew_max], \
      [get_property [sta::db_to_sta_pin $pin] slew_max])}]
    set cost [expr {abs($arrival - $aim) + ($slew > $slew_aim ? 1000 : 0)}]
    if {$choice eq "" || $cost < $best} {
      set choice $candidate
      set chosen $arrival
      set best $cost
    }
    [$buffer findITerm $input] disconnect
  }
  [$buffer findITerm $input] connect $choice
  puts [format "cts: %s/%s fed from %s, clocked at %.1f ps" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$choice getName] $chosen]
  incr count
}

# Join the new buffers to the supplies and legalize them
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/7_cts.clock.txt
save_stage 7_cts
report_stage 7_cts
