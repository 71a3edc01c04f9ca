# Rerouted nets and spare cells of the C stepping

# Show the partitions and the routing of the changed nets alone
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight each changed net and the cells on it
set block [ord::get_db_block]
set names [open $::env(PICTURE_NETS)]
set count 0
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  gui::highlight_net [$net getName] 0
  foreach iterm [$net getITerms] {
    gui::highlight_inst [[$iterm getInst] getName] 1
  }
  incr count
}
close $names
puts "picture: $count nets highlighted"

# Name the partitions
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [string map {\\ ""} [$inst getName]] center white 16
  }
}
gui::set_display_controls "Misc/Labels" visible true

# Save the picture 1,400 pixels across
save_image -resolution [expr {$width / 1400.0}] $::env(PICTURE_FILE)
