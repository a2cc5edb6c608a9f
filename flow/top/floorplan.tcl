# edu_top floorplan

source $::env(FLOW_DIR)/common/load.tcl
set db [ord::get_db]
set twins [dict create {*}$::env(SCAN_TWINS)]

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Partitions and own cells by query
set cell_area 0
set partition_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partition_names [$inst getName]
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
if {[llength $partition_names] != 4} {
  error "edu_top must hold four partitions, found [llength $partition_names]"
}
set partition_master [$db findMaster $::env(PARTITION)]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Outline
# The channel between upper and lower partitions is rounded down to whole rows.
# The spine then takes the width that brings the die to its aspect, unless the
# top's own cells need more at the spine's utilization.
set margin_x [snap_up [expr {$::env(CORE_MARGIN) * $dbu}] $site_width]
set margin_y [snap_up [expr {$::env(CORE_MARGIN) * $dbu}] $row_height]
set core_height [snap_down [expr {2 * $partition_height + $::env(CHANNEL_WIDTH) * $dbu}] $row_height]
set channel [expr {$core_height - 2 * $partition_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set spine_for_aspect [expr {$::env(DIE_ASPECT) * $die_height - 2 * $partition_width - 2 * $margin_x}]
set spine_for_cells [expr {$cell_area / ($::env(SPINE_UTILIZATION) / 100.0) / [um $core_height] * $dbu}]
set spine [snap_up [expr {max($spine_for_aspect, $spine_for_cells)}] $site_width]
set core_width [expr {2 * $partition_width + $spine}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $margin_x}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $x0] [um $y0] [um $x1] [um $y1]]
source $::env(MAKE_TRACKS)

# Partitions
# Mirrored so that all four pin clusters face the die centre.
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set corners [dict create \
  NW [list $x0 [expr {$y1 - $partition_height}]] \
  NE [list [expr {$x1 - $partition_width}] [expr {$y1 - $partition_height}]] \
  SW [list $x0 $y0] \
  SE [list [expr {$x1 - $partition_width}] $y0]]
foreach {name corner orient} $::env(PARTITION_PLACES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $name ni $partition_names} {
    error "no partition named $name"
  }
  lassign [dict get $corners $corner] x y
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

# Channels
# Soft blockages keep the placer out, so the channels hold only the port
# buffers at their mouths and leave their tracks to the streams.
set channel_low [expr {$y0 + $partition_height}]
set channel_high [expr {$channel_low + $channel}]
set spine_low [expr {$x0 + $partition_width}]
set spine_high [expr {$spine_low + $spine}]
foreach {left right} [list $x0 $spine_low $spine_high $x1] {
  create_blockage -soft -region [list [um $left] [um $channel_low] [um $right] [um $channel_high]]
}

# Pins
# Streams at the channel mouths, register port, sync, clocks and resets north
# of the spine, test pins south of it. The spine's pins keep clear of its
# corners, where the routing grid's cells straddle the partition edges.
set pin_sides [list \
  left [list [um $channel_low] [um $channel_high]] {s_evt_*} \
  right [list [um $channel_low] [um $channel_high]] {m_pix_*} \
  top [list [expr {[um $spine_low] + $::env(SPINE_PIN_INSET)}] [expr {[um $spine_high] - $::env(SPINE_PIN_INSET)}]] \
    {s_axil_* sync_* core_clk axil_clk core_rst_n axil_rst_n} \
  bottom [list [expr {[um $spine_low] + $::env(SPINE_PIN_INSET)}] [expr {[um $spine_high] - $::env(SPINE_PIN_INSET)}]] \
    {scan_* test_mode}]
set grouped {}
set mouth_pins {}
set pin_report {}
foreach {side range patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lassign $range low high
  if {$side in {left right}} {
    dict set mouth_pins $side [lsort -dictionary $names]
  } else {
    set_io_pin_constraint -pin_names $names -region $side:$low-$high
  }
  lappend grouped {*}$names
  lappend pin_report [format "%-7s %4d pins  %8.2f to %8.2f" $side [llength $names] $low $high]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no edge"
  }
}
# The streams are spread evenly over the channel mouths, alternating
# between the two layers. Left to place_pins they bunched at the channel
# edges on every track, and global routing overflowed at the mouth.
set pin_pitch [expr {round($::env(MOUTH_PIN_PITCH) * $dbu)}]
set slot_low [expr {$channel_low + round($::env(MOUTH_PIN_INSET) * $dbu)}]
set slot_low [expr {($slot_low + $pin_pitch - 1) / $pin_pitch * $pin_pitch}]
set slot_high [expr {($channel_high - round($::env(MOUTH_PIN_INSET) * $dbu)) / $pin_pitch * $pin_pitch}]
set slots [expr {($slot_high - $slot_low) / $pin_pitch + 1}]
dict for {side names} $mouth_pins {
  set per_layer [expr {([llength $names] + 1) / 2}]
  if {$per_layer > $slots} {
    error "[llength $names] pins need more than the $slots tracks of a layer at the $side mouth"
  }
  set x [expr {$side eq "left" ? 0 : $die_width}]
  set index 0
  foreach name $names {
    set layer [lindex $::env(MOUTH_PIN_LAYERS) [expr {$index % 2}]]
    set slot [expr {$per_layer > 1 ? round(($index / 2 + 0.5 * ($index % 2)) * ($slots - 1) / double($per_layer)) : $slots / 2}]
    set y [expr {$slot_low + $slot * $pin_pitch}]
    place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] \
      -pin_size $::env(MOUTH_PIN_SIZE) -force_to_die_boundary
    incr index
  }
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# Scan
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Figures
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die           %.2f x %.2f um, aspect %.3f" \
  [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}]]
puts $report [format "partition     %.2f x %.2f um" [um $partition_width] [um $partition_height]]
puts $report [format "spine         %.2f um (aspect %.2f, cells %.2f)" \
  [um $spine] [um $spine_for_aspect] [um $spine_for_cells]]
puts $report [format "channel       %.2f um" [um $channel]]
puts $report [format "own cells     %.0f um2 with scan flops" $cell_area]
foreach name [lsort $partition_names] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-8s %-4s %8.2f %8.2f  %8.2f %8.2f" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach line $pin_report {
  puts $report $line
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
