# Picture of a placed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and the power straps, without rows and tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Size the picture to about 1,200 pixels across, or PICTURE_PIXELS
set pixels 1200
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
