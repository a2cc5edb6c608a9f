# Placement picture of a level's die or part of it, one pixel for a fixed length

set lef_list [file join [file dirname $::env(PICTURE_DEF)] lefs.txt]
foreach lef [split [string trim [read [open $lef_list]]] \n] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion map is laid over this picture by position, so the picture
# covers exactly the die, or the area in um that PICTURE_AREA gives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
