# Picture of a placed level, from its DEF

set lef_list [file join [file dirname $::env(PICTURE_DEF)] lefs.txt]
foreach lef [split [string trim [read [open $lef_list]]] \n] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Run records keep a small copy
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
