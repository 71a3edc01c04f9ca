# Overview of macros, cell density and pins

# Hide routing, rows, tracks and the cells themselves
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Show the I/O pins, which belong to the nets and are drawn with the pin names
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true

# Fill macros and partitions in one colour, and name those whose name fits across them
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set pixels 1400
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set font [expr {max(12, round(16.0 * $pixels / 1400))}]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocks $box
  gui::highlight_inst [$inst getName] 3
  set name [string map {\\ ""} [$inst getName]]
  if {[ord::dbu_to_microns [$box getDX]] * $pixels / $width > 0.75 * $font * [string length $name]} {
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name center white $font
  }
}

# Draw the standard-cell density in bins of a hundredth of the die width, and at least 2 um. Its legend
# has a fixed size, so a small picture goes without it.
set bin [expr {max(2.0, round($width / 100.0))}]
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement ShowLegend [expr {$pixels >= 1000}]

# Measure the gap from each block to the nearest block north and east of it, where it is 1 um or more,
# which leaves out the macro pairs that stand back to back
set min_gap [ord::microns_to_dbu 1.0]
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Misc/Labels" visible true
foreach first $blocks {
  set north {}
  set east {}
  foreach second $blocks {
    set overlap_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set overlap_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    set gap_y [expr {[$second yMin] - [$first yMax]}]
    set gap_x [expr {[$second xMin] - [$first xMax]}]
    if {$overlap_x > 0 && $gap_y >= 0 && ($north eq "" || $gap_y < [lindex $north 0])} {
      set north [list $gap_y [expr {max([$first xMin], [$second xMin]) + $overlap_x / 2}]]
    }
    if {$overlap_y > 0 && $gap_x >= 0 && ($east eq "" || $gap_x < [lindex $east 0])} {
      set east [list $gap_x [expr {max([$first yMin], [$second yMin]) + $overlap_y / 2}]]
    }
  }
  if {$north ne "" && [lindex $north 0] >= $min_gap} {
    set x [ord::dbu_to_microns [lindex $north 1]]
    set y [ord::dbu_to_microns [$first yMax]]
    gui::add_ruler $x $y $x [expr {$y + [ord::dbu_to_microns [lindex $north 0]]}]
  }
  if {$east ne "" && [lindex $east 0] >= $min_gap} {
    set x [ord::dbu_to_microns [$first xMax]]
    set y [ord::dbu_to_microns [lindex $east 1]]
    gui::add_ruler $x $y [expr {$x + [ord::dbu_to_microns [lindex $east 0]]}] $y
  }
}

# Save the picture PICTURE_PIXELS across, 1,400 by default
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
