# Picture of a saved layout, from its DEF

source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_def $::env(IMAGE_DEF)

# The supply mesh above the cells would hide them, so supply nets are left out.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
