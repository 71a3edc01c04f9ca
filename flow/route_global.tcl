# Global routing, with timing repair on the routed wires

source $::env(FLOW_DIR)/common.tcl
open_stage_corners 8_repair
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# Keep vias off the pins of macros and partitions: a blockage on the layer above the pins, along each
# edge that has pins, has the router reach them along their own layer. A via on such a pin sticks out
# into the block, where its enclosure comes closer to the block's own shapes than the spacing and
# end-of-line rules allow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grow [$block micronsToDbu 0.024]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set distances [dict create \
        left [expr {abs([$box xMin] - [$outline xMin])}] right [expr {abs([$outline xMax] - [$box xMax])}] \
        bottom [expr {abs([$box yMin] - [$outline yMin])}] top [expr {abs([$outline yMax] - [$box yMax])}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set key [list $edge [$layer getName]]
      if {![dict exists $edges $key]} {
        dict set edges $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign [dict get $edges $key] x0 y0 x1 y1
        dict set edges $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  dict for {key strip} $edges {
    lassign $key edge layer_name
    set above [$tech findRoutingLayer [expr {[[$tech findLayer $layer_name] getRoutingLevel] + 1}]]
    if {$above eq "NULL"} {
      continue
    }
    lassign $strip x0 y0 x1 y1
    if {$edge in {left right}} {
      odb::dbObstruction_create $block $above [expr {$x0 - $grow}] $y0 [expr {$x1 + $grow}] $y1
    } else {
      odb::dbObstruction_create $block $above $x0 [expr {$y0 - $grow}] $x1 [expr {$y1 + $grow}]
    }
    puts "route_global: [$above getName] kept off the $edge pins of [$inst getName]"
  }
}

# Keep wires out of the narrow strips between a block and the die edge that hold no pins: a net routed
# along one has no row beside it for a repeater, and its slew cannot be repaired
if {$::env(EDGE_STRIP_WIDTH) ne ""} {
  set die [$block getDieArea]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pin_boxes [$bterm getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set strips [list \
      [list [$outline xMin] [$die yMin] [$outline xMax] [$outline yMin]] \
      [list [$outline xMin] [$outline yMax] [$outline xMax] [$die yMax]] \
      [list [$die xMin] [$outline yMin] [$outline xMin] [$outline yMax]] \
      [list [$outline xMax] [$outline yMin] [$die xMax] [$outline yMax]]]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      set gap [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$gap < [$block micronsToDbu 0.5] || $gap > [$block micronsToDbu $::env(EDGE_STRIP_WIDTH)]} {
        continue
      }
      set pins 0
      foreach box $pin_boxes {
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          incr pins
        }
      }
      if {$pins} {
        continue
      }
      for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
          {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
        odb::dbObstruction_create $block [$tech findRoutingLayer $level] $x0 $y0 $x1 $y1
      }
      puts [format "route_global: strip of %.2f um beside %s kept free of wires" [expr {$gap / 1000.0}] [$inst getName]]
    }
  }
}

# Leave a layer over the logic of a partition to the top, whose wires can then cross the partition on
# it: a blockage from a margin above the macros to the core's top edge
if {$::env(TOP_CROSSING_LAYER) ne ""} {
  set bottom [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  set core [$block getCoreArea]
  set bottom [expr {$bottom + [$block micronsToDbu $::env(TOP_CROSSING_MARGIN)]}]
  odb::dbObstruction_create $block [$tech findLayer $::env(TOP_CROSSING_LAYER)] [$core xMin] $bottom \
    [$core xMax] [$core yMax]
  puts [format "route_global: %s left to the top above y %.1f um" $::env(TOP_CROSSING_LAYER) [expr {$bottom / 1000.0}]]
}

# Keep a share of each layer's tracks out of the global route's reach, so that detailed routing finds
# room at the crowded pin edges of macros and partitions
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route; overflow beyond the tracks kept in hand stops the stage
utl::teeStringBegin
global_route -congestion_report_file $::env(REPORTS_DIR)/9_route_global.congestion.rpt -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> usage overflow]} {
  utl::error FLW 60 "no congestion report from global routing"
}

# Repair setup and hold on the routed wires, then route what the repair changed
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/9_route_global.before.txt
global_route -start_incremental

# Repair slew and load with the case analysis on the inputs lifted, and put it back for the timing repair.
# The timer passes over a net that the constraints hold constant, so a test control's repeaters would be
# sized for no slew, yet the net switches on entering test mode and sign-off holds it to the slew limit.
set case_ports {}
foreach port [get_ports -filter "direction == input" *] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend case_ports $port $value
    unset_case_analysis $port
  }
}
puts "route_global: [expr {[llength $case_ports] / 2}] inputs under case analysis lifted for the slew repair"
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
foreach {port value} $case_ports {
  set_case_analysis $value $port
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
pad_input_hold 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
delay_port_branches
pad_input_hold 0
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_paths $::env(REPORTS_DIR)/9_route_global.paths.txt 20
report_endpoints $::env(REPORTS_DIR)/9_route_global.endpoints.tsv
report_clock_tree $::env(REPORTS_DIR)/9_route_global.clock.txt
save_stage 9_route_global
report_stage 9_route_global
report_corners $::env(REPORTS_DIR)/9_route_global.txt
set out [open $::env(REPORTS_DIR)/9_route_global.txt a]
puts $out "route_usage_pct $usage"
puts $out "route_overflow $overflow"
close $out
