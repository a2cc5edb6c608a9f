# Picture of a placed level, from its DEF

set lef_list [file join [file dirname $::env(PICTURE_DEF)] lefs.txt]
foreach lef [split [string trim [read [open $lef_list]]] \n] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Signal" visible false
save_image -width 1600 $::env(PICTURE)
