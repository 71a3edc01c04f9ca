# Routed lane with the macros' clock gates and their clock nets

# Show the cells and the blocks, without routing, rows or tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight each gate in front of a macro clock pin, and the net from it to the pin
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set pixels 1400
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {u_sram\.u_(read|write)_gate\.u_icg$} [$inst getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  gui::highlight_net [[[$inst findITerm GCLK] getNet] getName] 1
  incr count
}
puts "picture_gates: $count macro clock gates marked"
if {$count != 16} {
  error "picture_gates: found $count macro clock gates, not 16"
}

# Save the picture PICTURE_PIXELS across, 1,400 by default
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
