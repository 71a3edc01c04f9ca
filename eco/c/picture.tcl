# Picture of the C-stepping change

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw inside the viewer, which the drawing script closes again
gui::show [list source [file join [file dirname [info script]] picture_change.tcl]] false

# Name the generator in a text chunk behind the header, since the picture is committed
set text "Comment\0Drawn by eco/c/picture.tcl from [file tail $::env(PICTURE_DEF)] of the C stepping"
set chunk [binary format Ia*a*I [string length $text] tEXt $text [zlib crc32 tEXt$text]]
set file [open $::env(PICTURE_FILE) rb]
set png [read $file]
close $file
set file [open $::env(PICTURE_FILE) wb]
puts -nonewline $file [string range $png 0 32]$chunk[string range $png 33 end]
close $file
