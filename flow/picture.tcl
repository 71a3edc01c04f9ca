# Picture of a level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw inside the viewer, which the picture script closes again. Without it, save_image draws the
# default view and ignores display controls, highlights and heat maps.
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "picture_overview.tcl"}]
gui::show [list source [file join [file dirname [info script]] $view]] false

# Name the generator in a text chunk behind the header, since the pictures are committed
set design [[ord::get_db_block] getName]
set text "Comment\0Drawn by flow/picture.tcl with flow/$view from [file tail $::env(PICTURE_DEF)] of $design"
set chunk [binary format Ia*a*I [string length $text] tEXt $text [zlib crc32 tEXt$text]]
set file [open $::env(PICTURE_FILE) rb]
set png [read $file]
close $file
set file [open $::env(PICTURE_FILE) wb]
puts -nonewline $file [string range $png 0 32]$chunk[string range $png 33 end]
close $file
