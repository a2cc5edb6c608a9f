# edu_quad floorplan

source $::env(FLOW_DIR)/common/load.tcl
set db [ord::get_db]
set twins [dict create {*}$::env(SCAN_TWINS)]

# Area by query
# Flops count at their scan twin's area, so that the core holds its
# utilization once the swap at the end of this stage is done.
set cell_area 0
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_names [$inst getName]
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
if {[llength $macro_names] != 4} {
  error "edu_quad must hold four SRAMs, found [llength $macro_names]"
}
set macro_names [lsort -dictionary $macro_names]
set macro_master [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set macro_area [expr {4.0 * $macro_width * $macro_height / ($dbu * $dbu)}]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Core outline
# rows (release 1.x): two SRAMs side by side with a channel between them set
# the width, and the height brings cells and macros to the target
# utilization. column (compact derivative): the four SRAMs stand in one
# column, and the core takes the shape that puts the top's die at its aspect,
# with the top's channel and a spine for the top's own cells at the spine's
# utilization.
set arrangement rows
if {[info exists ::env(MACRO_ARRANGEMENT)]} {
  set arrangement $::env(MACRO_ARRANGEMENT)
}
if {$arrangement ni {rows column}} {
  error "MACRO_ARRANGEMENT is rows or column, not $arrangement"
}
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) * $dbu * $dbu}]
set margin_x [snap_up [expr {$::env(CORE_MARGIN) * $dbu}] $site_width]
set margin_y [snap_up [expr {$::env(CORE_MARGIN) * $dbu}] $row_height]
if {$arrangement eq "rows"} {
  set core_width [snap_up [expr {2 * $macro_width + $channel}] $site_width]
  set core_height [snap_up [expr {$core_target / $core_width}] $row_height]
} else {
  # The top's figures, in um: its cells with scan flops from its netlist,
  # margins as the partition's, and its channel rounded down to rows.
  set top_cells [string trim [read [open $::env(TOP_CELL_AREA_FILE)]]]
  set top_channel [expr {[snap_down [expr {$::env(TOP_CHANNEL_WIDTH) * $dbu}] $row_height] / double($dbu)}]
  set mx [expr {$margin_x / double($dbu)}]
  set my [expr {$margin_y / double($dbu)}]
  set area [expr {$core_target / double($dbu * $dbu)}]
  # Die width less aspect times die height, for a core height h; it falls as h
  # grows, and the core height is where it is zero.
  proc aspect_error {h} {
    upvar area area mx mx my my top_cells top_cells top_channel top_channel
    set top_core_height [expr {2 * ($h + 2 * $my) + $top_channel}]
    set spine [expr {$top_cells / ($::env(TOP_SPINE_UTILIZATION) / 100.0) / $top_core_height}]
    set die_width [expr {2 * ($area / $h + 2 * $mx) + $spine + 2 * $mx}]
    return [expr {$die_width - $::env(TOP_DIE_ASPECT) * ($top_core_height + 2 * $my)}]
  }
  set low [expr {4.0 * $macro_height / $dbu}]
  set high [expr {$area / ($macro_width / double($dbu))}]
  if {[aspect_error $low] < 0 || [aspect_error $high] > 0} {
    error "no core between [format %.1f $low] and [format %.1f $high] um high puts the top at its aspect"
  }
  while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[aspect_error $middle] > 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set core_height [snap_up [expr {$low * $dbu}] $row_height]
  set core_width [snap_up [expr {$core_target / $core_height}] $site_width]
  set spine_estimate [expr {$top_cells / ($::env(TOP_SPINE_UTILIZATION) / 100.0) / \
    (2 * ($core_height + 2 * $margin_y) / double($dbu) + $top_channel)}]
}
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $x0] [um $y0] [um $x1] [um $y1]]
source $::env(MAKE_TRACKS)

# SRAMs
# rows: banks 0 and 1 stand on the north edge in R0 and banks 2 and 3 on the
# south edge in MX, so every pin edge faces the band between them.
# column: on the west edge, away from the pins, bank 0 in R0 over bank 1 in
# MX, their pin edges facing across a shared channel, then banks 2 and 3 the
# same way. Banks 1 and 2 stand back to back one halo apart, and the rest of
# the height is split between the two channels, in whole rows.
if {$arrangement eq "rows"} {
  set macro_places [list \
    [list $x0 [expr {$y1 - $macro_height}] R0] \
    [list [expr {$x1 - $macro_width}] [expr {$y1 - $macro_height}] R0] \
    [list $x0 $y0 MX] \
    [list [expr {$x1 - $macro_width}] $y0 MX]]
} else {
  set free [expr {$core_height - 4 * $macro_height - $halo}]
  set lower_channel [snap_down [expr {$free / 2}] $row_height]
  set upper_channel [expr {$free - $lower_channel}]
  if {$lower_channel < 2 * $halo + 2 * $row_height} {
    error "the bank channels are [um $lower_channel] um, too low for their read-data flops"
  }
  set macro_places [list \
    [list $x0 [expr {$y1 - $macro_height}] R0] \
    [list $x0 [expr {$y1 - 2 * $macro_height - $upper_channel}] MX] \
    [list $x0 [expr {$y0 + $macro_height + $lower_channel}] R0] \
    [list $x0 $y0 MX]]
}
foreach name $macro_names place $macro_places {
  lassign $place x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep-outs
# The kit has no tap or end-cap cells, so the rows are only cut around the halos.
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)
# Logic in a channel between two SRAMs only crowds its mouth, so a channel
# wider than the two halos gets a soft blockage.
# In a column, the bank channels hold the read-data flops and stay open.
set channel_x0 [expr {$x0 + $macro_width + $halo}]
set channel_x1 [expr {$x1 - $macro_width - $halo}]
if {$arrangement eq "rows" && $channel_x1 - $channel_x0 > $row_height} {
  foreach {bottom top} [list [expr {$y1 - $macro_height}] $y1 $y0 [expr {$y0 + $macro_height}]] {
    create_blockage -soft -region [list [um $channel_x0] [um $bottom] [um $channel_x1] [um $top]]
  }
}

# Pins
# East edge, inside the band, from its south end up, one interface a group.
# Pins on the east edge leave it horizontally, so their layer must be one.
set pin_layer [[$db getTech] findLayer $::env(IO_PIN_LAYER)]
if {[$pin_layer getDirection] ne "HORIZONTAL"} {
  error "$::env(IO_PIN_LAYER) runs [string tolower [$pin_layer getDirection]], east-edge pins need a horizontal layer"
}
# rows: the pins start at the foot of the band between the SRAM rows.
# column: the band is the core's height east of the column, and the pins are
# centred on it.
if {$arrangement eq "rows"} {
  set band_low [expr {$y0 + $macro_height + $halo}]
  set band_high [expr {$y1 - $macro_height - $halo}]
} else {
  set band_low $y0
  set band_high $y1
}
set pin_groups {
  event {evt_*}
  remote_out {xo_*}
  remote_in {xi_*}
  drain {drn_* line_open*}
  config {cfg_*}
  status {sts_* init_done}
  control {core_clk rst_n scan_en test_mode scan_in* scan_out* quad_id*}
}
set group_names {}
set pin_length [expr {-$::env(IO_PIN_GROUP_GAP)}]
foreach {group patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  dict set group_names $group $names
  set pin_length [expr {$pin_length + ([llength $names] + 2) * $::env(IO_PIN_PITCH) + $::env(IO_PIN_GROUP_GAP)}]
}
if {$arrangement eq "rows"} {
  set pin_low [expr {[um $band_low] + $::env(IO_PIN_BAND_OFFSET)}]
} else {
  set pin_low [expr {([um $band_low] + [um $band_high] - $pin_length) / 2}]
}
set grouped {}
set pin_report {}
dict for {group names} $group_names {
  set pin_high [expr {$pin_low + ([llength $names] + 2) * $::env(IO_PIN_PITCH)}]
  set_io_pin_constraint -pin_names $names -region right:$pin_low-$pin_high
  lappend pin_report [format "%-11s %4d pins  %8.2f to %8.2f" $group [llength $names] $pin_low $pin_high]
  lappend grouped {*}$names
  set pin_low [expr {$pin_high + $::env(IO_PIN_GROUP_GAP)}]
}
if {$pin_low > [um $band_high]} {
  error "pins run past the band: [format %.1f $pin_low] um against [um $band_high] um"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
place_pins -hor_layers $::env(IO_PIN_LAYER) -ver_layers Metal2 -min_distance $::env(IO_PIN_PITCH)

# Scan
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Figures
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "core          %.2f x %.2f um, die %.2f x %.2f um" \
  [um $core_width] [um $core_height] [um $die_width] [um $die_height]]
puts $report [format "cells         %.0f um2 with scan flops" $cell_area]
puts $report [format "macros        %.0f um2" $macro_area]
puts $report [format "utilization   %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ([um $core_width] * [um $core_height])}]]
puts $report [format "pin band      %.2f to %.2f um" [um $band_low] [um $band_high]]
if {$arrangement eq "column"} {
  puts $report [format "arrangement   column, bank channels %.2f and %.2f um" [um $upper_channel] [um $lower_channel]]
  puts $report [format "top           cells %.0f um2, channel %.2f um, spine %.2f um at %s %%, aspect %s" \
    $top_cells $top_channel $spine_estimate $::env(TOP_SPINE_UTILIZATION) $::env(TOP_DIE_ASPECT)]
}
foreach name $macro_names {
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-32s %s  %.2f %.2f  %.2f %.2f" $name [[$block findInst $name] getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach line $pin_report {
  puts $report $line
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
