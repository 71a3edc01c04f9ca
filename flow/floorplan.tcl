# Floorplan: outline, rows, macros, keep-outs and pins

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints
source $::env(PLAN_TCL)

# Outline and rows
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros: named slots go to their instance, the others take the macros in the order of their names
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $plan_macros]} {
  utl::error FLW 10 "the plan has [llength $plan_macros] macro slots and the design [llength $macros] macros"
}
foreach slot $plan_macros name $macros {
  lassign $slot wanted x y orientation
  if {$wanted ne "-"} {
    set name $wanted
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name at $x $y $orientation"
}

# Keep cells out of the keep-outs, and cut the rows under them so that no tap or end cap stands there
foreach box $plan_blockages {
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x0 - $left) / $pitch)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $pitch
    }
    set start [expr {$left + (($x1 - $left + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ($right - $start) / $pitch)}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Pins of a frozen outline: each at its recorded place, so that the levels above see the same pins
if {$::env(FROZEN_PINS) ne ""} {
  source $::env(FROZEN_PINS)
  set placed 0
  foreach pin $frozen_pins {
    lassign $pin port layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    incr placed
  }
  set signals 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 11 "the frozen pin list has $placed pins and the design $signals signal ports"
  }
  puts "floorplan: $placed pins at their frozen places"
  set plan_pin_points {}
  set plan_pin_groups {}
}

# Pins: groups in their stretch of an edge, single pins at a point
foreach point $plan_pin_points {
  lassign $point port edge at
  # Size each pin along its layer's direction: vertical wires on the top and bottom, horizontal on the sides
  set layer [expr {$edge in {top bottom} ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}]
  set size [expr {$edge in {top bottom} ? {0.024 0.096} : {0.096 0.024}}]
  lassign $plan_die dx0 dy0 dx1 dy1
  switch $edge {
    top { set location [list $at $dy1] }
    bottom { set location [list $at $dy0] }
    left { set location [list $dx0 $at] }
    right { set location [list $dx1 $at] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
foreach group $plan_pin_groups {
  lassign $group patterns edge begin end
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
}
if {$plan_pin_groups ne ""} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks
}

save_stage 2_floorplan
report_stage 2_floorplan
