# Picture of the clock nets of a level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Take the wires of every other signal net out of this copy, since the picture is drawn without a
# display whose layers and nets could be switched off
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Size the picture to about 1,200 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] $::env(PICTURE_FILE)
