# Global placement, scan stitching and repair before the clock tree

source $::env(FLOW_DIR)/common.tcl
open_stage 4_power
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# First placement, to stitch the scan chains by place
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)
source $::env(FLOW_DIR)/stitch.tcl

# Buffers at the ports, then placement for timing with the chains in
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)

# Bring each port's buffer back beside its port where rows lie there. The placer leaves a buffer anywhere
# along the way between its port and the far side, and a buffer left beyond a partition drives the port
# over the partition, where no repeater can stand.
if {$::env(PORT_BUFFER_PULL) ne ""} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pull [expr {round($::env(PORT_BUFFER_PULL) * [$block getDbUnitsPerMicron])}]
  set clearance [expr {5 * [$block getDbUnitsPerMicron]}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] isBlock] || ![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    set blocked 0
    foreach box $partitions {
      if {$x >= [$box xMin] - $clearance && $x <= [$box xMax] + $clearance
          && $y >= [$box yMin] - $clearance && $y <= [$box yMax] + $clearance} {
        set blocked 1
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    if {!$blocked && abs($inst_x - $x) + abs($inst_y - $y) > $pull} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place_global: $moved port buffers brought back beside their ports"
}

# Spare cell groups on the level's grid
source $::env(FLOW_DIR)/spares.tcl

# Repair slew, load and fan-out, then setup, with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

set checks_legalized 0
source $::env(FLOW_DIR)/checks.tcl
save_stage 5_place_global
report_stage 5_place_global
