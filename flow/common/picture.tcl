# Picture of a placed level, from its DEF

set lef_list [file join [file dirname $::env(PICTURE_DEF)] lefs.txt]
foreach lef [split [string trim [read [open $lef_list]]] \n] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
