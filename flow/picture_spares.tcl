# Placed level with its spare groups

# Show the placed cells and the blocks, without routing, rows or tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Highlight every spare cell, and mark each group at its middle with its tile
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set pixels 1400
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set font [expr {max(10, round(14.0 * $pixels / 1400))}]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_} [$inst getName] -> tile]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  lassign [$inst getLocation] x y
  dict lappend groups $tile [list $x $y]
}
dict for {tile places} $groups {
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set x [ord::dbu_to_microns [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]]
  set y [ord::dbu_to_microns [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
  gui::add_label $x $y "+" center yellow $font
}
puts "picture_spares: [dict size $groups] spare groups marked"

# Save the picture PICTURE_PIXELS across, 1,400 by default
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
