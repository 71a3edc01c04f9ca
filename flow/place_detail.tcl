# Detailed placement and the placed timing report

source $::env(FLOW_DIR)/common.tcl
open_stage 5_place_global
set_dont_use $::env(DONT_USE_CELLS)

# Legalize, then shorten wires by mirroring cells in their rows
detailed_placement
optimize_mirroring
detailed_placement

# Fix the spares and the metal-revision tie cells where they were legalized. The detailed placer moves
# no FIRM cell, so the later legalizations, the ECO's and fill leave them where they stand.
set block [ord::get_db_block]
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
