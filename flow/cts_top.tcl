# Clock trunk and trees of the top

source $::env(FLOW_DIR)/common.tcl
open_stage 6_place_detail
set_dont_use $::env(DONT_USE_CELLS)
set_layers
set_clock_wires
read_block_latencies
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(TAP_BUFFER)]
set spacing [$block micronsToDbu $::env(TRUNK_SPACING)]

# Add a clock buffer at a place, driving a new net, and return it
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the clock port and the partitions' clock pins, and take these off the clock
set port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$port getNet]
set box [$port getBBox]
set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend partition_pins [list $iterm $x $y]
  }
}
foreach pin $partition_pins {
  [lindex $pin 0] disconnect
}
puts "trunk: [llength $partition_pins] partitions on $::env(CLOCK_PORT)"

# Build the trees of the top's own registers first, with their clock gates balanced against the rest;
# the trunk then takes the place of the clock port in front of them. These registers lie in the west
# strip, along the channel and beside the output partition, so the tree's upper nets detour round the
# partitions, and a bound on the way between tree cells keeps their slew under the limit once routed.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none
set own_loads [$clock_net getITerms]

# The trunk runs north from the port to the channel, at the mean height of the partitions' clock pins,
# and then east along it to the farthest partition pin
set channel_y 0
set end_x $start_x
foreach pin $partition_pins {
  set channel_y [expr {$channel_y + [lindex $pin 2]}]
  set end_x [expr {max($end_x, [lindex $pin 1])}]
}
set channel_y [expr {$channel_y / [llength $partition_pins]}]
set core [$block getCoreArea]
set column_x [expr {max($start_x, [$core xMin])}]
set rise [expr {$channel_y - [$core yMin]}]
set length [expr {$rise + $end_x - $column_x}]
puts [format "trunk: north at x %.1f um to the channel at y %.1f um, then east to x %.1f um" \
  [expr {$column_x / 1000.0}] [expr {$channel_y / 1000.0}] [expr {$end_x / 1000.0}]]

# Take the own tree's roots off the clock port's net; the first trunk buffer alone stays on it
foreach iterm $own_loads {
  $iterm disconnect
}

# Place the trunk buffers along the way, one at each spacing, each driving the next; remember the
# distance along the trunk at which each net starts
set trunk {}
set net $clock_net
set count [expr {int(ceil(double($length) / $spacing))}]
for {set index 0} {$index < $count} {incr index} {
  set along [expr {$index * $spacing}]
  if {$along < $rise} {
    set x $column_x
    set y [expr {[$core yMin] + $along}]
  } else {
    set x [expr {$column_x + $along - $rise}]
    set y $channel_y
  }
  set buffer [add_buffer $trunk_master "clkbuf_trunk_$index" $x $y $net]
  set net [[$buffer findITerm Y] getNet]
  lappend trunk [list $along $net]
}
puts "trunk: $count buffers of $::env(TRUNK_BUFFER) every $::env(TRUNK_SPACING) um"

# Return the trunk net that passes a point of the channel
proc trunk_net_at {trunk along} {
  set found [lindex $trunk 0 1]
  foreach segment $trunk {
    if {[lindex $segment 0] <= $along} {
      set found [lindex $segment 1]
    }
  }
  return $found
}

# Tap the trunk beside each partition's clock pin
set taps {}
foreach pin $partition_pins {
  lassign $pin iterm x y
  set along [expr {$rise + $x - $column_x}]
  set name [[$iterm getInst] getName]
  set tap [add_buffer $tap_master "clkbuf_tap_$name" $x $channel_y [trunk_net_at $trunk $along]]
  $iterm connect [[$tap findITerm Y] getNet]
  dict set taps $name $tap
}

# Tap the trunk for the top's own tree where it passes nearest the own tree's roots: on the column if
# they lie beside it south of the channel, else on the channel
set sum_x 0
set sum_y 0
foreach iterm $own_loads {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set own_x [expr {$sum_x / [llength $own_loads]}]
set own_y [expr {$sum_y / [llength $own_loads]}]
if {$own_y < $channel_y && $own_x < $column_x + $spacing} {
  set along [expr {$own_y - [$core yMin]}]
  set tap_x $column_x
  set tap_y $own_y
} else {
  set along [expr {$rise + max(0, $own_x - $column_x)}]
  set tap_x [expr {max($own_x, $column_x)}]
  set tap_y $channel_y
}
set own_tap [add_buffer $tap_master "clkbuf_tap_own" $tap_x $tap_y [trunk_net_at $trunk $along]]
set own_net [[$own_tap findITerm Y] getNet]
foreach iterm $own_loads {
  $iterm connect $own_net
}
dict set taps own $own_tap

global_connect
detailed_placement

# Return the late arrival at the registers of a tap: the partition's pin plus its inside latency, or the
# median over the top's own register clock pins
proc tap_arrival {name tap} {
  set net [[$tap findITerm Y] getNet]
  set arrivals {}
  foreach iterm [dict get [clock_network [list $net]] sinks] {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set arrival [expr {$arrival + $::block_latency([$master getName])}]
    }
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Put a delay buffer in front of a tap
proc delay_tap {tap name} {
  set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
  lassign [$tap getLocation] x y
  set input [[$tap findITerm A] getNet]
  [$tap findITerm A] disconnect
  set index 0
  while {[[ord::get_db_block] findInst "clkbuf_delay_${name}_$index"] ne "NULL"} {
    incr index
  }
  set delay [add_buffer $master "clkbuf_delay_${name}_$index" $x $y $input]
  [$tap findITerm A] connect [[$delay findITerm Y] getNet]
}

# Measure the taps
proc tap_arrivals {taps} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name tap} $taps {
    dict set arrivals $name [tap_arrival $name $tap]
  }
  return $arrivals
}

# Find what one delay buffer adds, in front of the tap whose registers are clocked earliest
set arrivals [tap_arrivals $taps]
set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
delay_tap [dict get $taps $earliest] $earliest
set step [expr {[tap_arrival $earliest [dict get $taps $earliest]] - [dict get $arrivals $earliest]}]
puts [format "trunk: one %s adds %.1f ps" $::env(DELAY_BUFFER) $step]

# Balance the taps: give each tap the whole number of delay buffers nearest to what brings its registers
# to the latest ones, and measure again. Rounding down from three quarters of a buffer left a lane 26 ps
# early and the flat skew at 79 ps. The aim stays at the first round's latest arrival, so that a tap that
# a buffer takes past it by less than half a buffer does not raise every other tap in the next round.
set aim [tcl::mathfunc::max {*}[dict values [tap_arrivals $taps]]]
for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
  set arrivals [tap_arrivals $taps]
  set added 0
  dict for {name tap} $taps {
    set count [expr {int(($aim - [dict get $arrivals $name]) / $step + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
      delay_tap $tap $name
      incr added
    }
  }
  puts "trunk: round $round, registers clocked at [dict map {name arrival} $arrivals {format %.0f $arrival}] ps,\
    $added delay buffers added"
  if {!$added} {
    break
  }
}

# Stitch the scan chains again along the tree just built, gate by gate and leaf by leaf. The chains were
# cut by place before the tree existed, so most hops joined registers under different clock gates and
# took hold buffers.
source $::env(FLOW_DIR)/restitch.tcl

global_connect
detailed_placement
check_placement -verbose

# Keep the trunk, the taps and their delay buffers as built
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]
      || [string match clkbuf_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/7_cts.clock.txt
save_stage 7_cts
report_stage 7_cts
