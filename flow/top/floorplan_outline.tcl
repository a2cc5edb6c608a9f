# edu_top floorplan on a release's outline

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/outline.tcl
set db [ord::get_db]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Die, core and partitions
outline_floorplan
set partition_names [outline_blocks partitions]
if {[llength $partition_names] != 4} {
  error "edu_top must hold four partitions, the outline table places [llength $partition_names]"
}
foreach name $partition_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    error "$name is not a $::env(PARTITION)"
  }
  dict set boxes $name [$inst getBBox]
}
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

# Channels
# Soft blockages keep the placer out, so the channels hold only the port
# buffers at their mouths and leave their tracks to the streams.
set core [$block getCoreArea]
set channel_low [expr {max([[dict get $boxes u_quad2] yMax], [[dict get $boxes u_quad3] yMax])}]
set channel_high [expr {min([[dict get $boxes u_quad0] yMin], [[dict get $boxes u_quad1] yMin])}]
set spine_low [expr {max([[dict get $boxes u_quad0] xMax], [[dict get $boxes u_quad2] xMax])}]
set spine_high [expr {min([[dict get $boxes u_quad1] xMin], [[dict get $boxes u_quad3] xMin])}]
if {$channel_high <= $channel_low || $spine_high <= $spine_low} {
  error "the outline table's partitions leave no channel or no spine"
}
foreach {left right} [list [$core xMin] $spine_low $spine_high [$core xMax]] {
  create_blockage -soft -region [list [um $left] [um $channel_low] [um $right] [um $channel_high]]
}

# Spine corners
# The streams of each channel turn into the spine at its corners, where the
# spine's first gcell columns keep few upright tracks. A level can hold the
# cells there to a lower density, so that the logic behind the streams, and
# with it their turns, spreads further along the channel.
if {[info exists ::env(SPINE_CORNER_KEEPOUT)]} {
  lassign $::env(SPINE_CORNER_KEEPOUT) width height density
  set width [expr {round($width * $dbu)}]
  set height [expr {round($height * $dbu)}]
  foreach x [list $spine_low [expr {$spine_high - $width}]] {
    foreach y [list [expr {$channel_low - $height}] $channel_high] {
      create_blockage -region [list [um $x] [um $y] [um [expr {$x + $width}]] [um [expr {$y + $height}]]] \
        -max_density $density
    }
  }
}

set pin_count [outline_pins]

# Own cells
# Flops count at their scan twin's area, as the spine was sized.
set twins [dict create {*}$::env(SCAN_TWINS)]
set cell_area 0
set partition_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr partition_area $area
  } else {
    incr cell_area $area
  }
}
set spine_area [expr {double($spine_high - $spine_low) * [$core dy]}]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Scan
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Figures
set die [$block getDieArea]
set report [open $stage_dir/floorplan.rpt w]
puts $report "outline       $::env(OUTLINE_TABLES)"
puts $report [format "die           %.2f x %.2f um, aspect %.3f" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]
puts $report [format "spine         %.2f um" [um [expr {$spine_high - $spine_low}]]]
puts $report [format "channel       %.2f um" [um [expr {$channel_high - $channel_low}]]]
puts $report [format "own cells     %.0f um2 with scan flops" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "spine use     %.1f %%" [expr {100.0 * $cell_area / $spine_area}]]
puts $report [format "utilization   %.1f %%" [expr {100.0 * ($cell_area + $partition_area) / $core_area}]]
foreach name [lsort $partition_names] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-8s %-4s %8.2f %8.2f  %8.2f %8.2f" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report "pins          $pin_count"
close $report
puts [exec cat $stage_dir/floorplan.rpt]

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
