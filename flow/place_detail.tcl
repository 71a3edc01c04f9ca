# Detailed placement and the placed timing report

source $::env(FLOW_DIR)/common.tcl
open_stage 5_place_global
set_dont_use $::env(DONT_USE_CELLS)

# Keep free sites on each side of every spare where the level asks for it, so that a change can reach the
# pins of two neighbours
if {$::env(SPARE_PADDING) > 0} {
  set_placement_padding -instances [get_cells spare_*] -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
}

# Legalize, then shorten wires by mirroring cells in their rows
detailed_placement
optimize_mirroring
detailed_placement

# Put each open metal-revision tie cell beside its partner again, on the first side where no fixed cell
# stands, or a few cell widths along the row where the drivers stand side by side, and legalize the cells
# that stood there. Legalization had parted 2 of 8 pairs.
set block [ord::get_db_block]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
# Pair each tie cell that drives the revision bit with the open one beside it
set pairs {}
foreach high [$block getInsts] {
  if {![string match *u_bit.u_high [$high getName]]} {
    continue
  }
  set low [$block findInst [string range [$high getName] 0 end-4]low]
  set driver $high
  set open $low
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set driver $low
      set open $high
    }
  }
  lappend pairs [list $driver $open]
}

# The drivers stay where they are, so every driver and each open cell already placed count as taken
set taken $fixed_boxes
foreach pair $pairs {
  lappend taken [[lindex $pair 0] getBBox]
}
set rejoined 0
foreach pair $pairs {
  lassign $pair driver open
  lassign [$driver getLocation] x y
  set driver_width [[$driver getMaster] getWidth]
  set open_width [[$open getMaster] getWidth]
  set sides {}
  for {set step 0} {$step < 4} {incr step} {
    lappend sides [expr {$x + $driver_width + $step * $open_width}] [expr {$x - ($step + 1) * $open_width}]
  }
  foreach side $sides {
    set clear 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $side && $side + $open_width <= [$box xMax]} {
        set clear 1
      }
    }
    foreach box $taken {
      if {$side < [$box xMax] && [$box xMin] < $side + $open_width && $y < [$box yMax] && [$box yMin] < $y + 1} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    utl::error FLW 93 "no room beside [$driver getName]"
  }
  if {[lindex [$open getLocation] 0] != $side || [lindex [$open getLocation] 1] != $y} {
    $open setOrient [$driver getOrient]
    $open setLocation $side $y
    incr rejoined
  }
  $driver setPlacementStatus FIRM
  $open setPlacementStatus FIRM
  lappend taken [$open getBBox]
}
if {$rejoined} {
  detailed_placement
  puts "place_detail: $rejoined open revision tie cells put back beside their partners"
}

# Fix the spares and the metal-revision tie cells where they were legalized. The detailed placer moves
# no FIRM cell, so the later legalizations, the ECO's and fill leave them where they stand.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match *u_bit.u_high [$inst getName]] \
      || [string match *u_bit.u_low [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "place_detail: $spares spare and revision cells fixed"
check_placement -verbose
set checks_legalized 1
source $::env(FLOW_DIR)/checks.tcl

# Time the placed design with ideal clocks
estimate_parasitics -placement
report_worst_paths $::env(REPORTS_DIR)/6_place_detail.paths.txt 20
report_endpoints $::env(REPORTS_DIR)/6_place_detail.endpoints.tsv
save_stage 6_place_detail
report_stage 6_place_detail

# Estimate routing congestion on the saved placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::teeStringBegin
global_route -allow_congestion -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> usage overflow]} {
  utl::error FLW 50 "no congestion report from global routing"
}
set out [open $::env(REPORTS_DIR)/6_place_detail.txt a]
puts $out "route_usage_pct $usage"
puts $out "route_overflow $overflow"
close $out
