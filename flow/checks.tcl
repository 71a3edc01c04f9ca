# Checks that stop the flow: unconstrained endpoints, illegal macros, unconnected supplies

set block [ord::get_db_block]
set faults {}

# Every endpoint is timed
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::teeStringEnd]
if {[regexp {(\d+) unconstrained endpoint} $messages -> count] && $count > 0} {
  lappend faults "$count unconstrained endpoints"
}

# Macros placed and fixed inside the core, upright or mirrored, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Every supply pin on its net, and each supply net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins unconnected"
}
# Cells join the rails only once legalized, so before that the grid is checked without them
set grid_stage [expr {$::checks_legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
    lappend faults "supply $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "check: $fault"
  }
  utl::error FLW 40 "[llength $faults] checks failed"
}
puts "check: endpoints constrained, macros legal, supplies connected"
