# Trial global route of a placed level, for the floorplan's run record

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/sdc_strict.tcl
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set shape $::env(TRIAL_SHAPE)
if {$shape ni {partition top}} {
  error "TRIAL_SHAPE is partition or top, not $shape"
}

set report [open $stage_dir/trial.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
proc box_text {box} {
  return [join [lmap value $box {format %.2f [um $value]}] " "]
}
proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Macros and regions
# A partition's bank channels are the rows between the halos of two macros
# that face each other across more than their two halos. The top has its spine between the
# partition columns, and a channel between the rows on each side, whose
# mouth is the gcell column at the die edge.
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set blocks [lsort -index 0 -dictionary $blocks]
set regions {}
if {$shape eq "partition"} {
  foreach lower $blocks {
    lassign [lindex $lower 1] ax0 ay0 ax1 ay1
    foreach upper $blocks {
      lassign [lindex $upper 1] bx0 by0 bx1 by1
      if {$by0 - $ay1 <= 2 * $halo || $bx0 >= $ax1 || $ax0 >= $bx1} {
        continue
      }
      set between 0
      foreach other $blocks {
        lassign [lindex $other 1] cx0 cy0 cx1 cy1
        if {$cy0 >= $ay1 && $cy1 <= $by0 && $cx0 < $ax1 && $ax0 < $cx1} {
          set between 1
        }
      }
      if {!$between} {
        set name [format "channel %s-%s" [string map {\\ ""} [lindex [split [lindex $upper 0] .] 0]] \
          [string map {\\ ""} [lindex [split [lindex $lower 0] .] 0]]]
        lappend regions $name [list [expr {max($ax0, $bx0)}] [expr {$ay1 + $halo}] [expr {min($ax1, $bx1)}] [expr {$by0 - $halo}]]
      }
    }
  }
} else {
  set boxes [lmap entry $blocks {lindex $entry 1}]
  set spine_low [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 2] < [$core xMax] ? [lindex $box 2] : [continue]}}]]
  set spine_high [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] > [$core xMin] ? [lindex $box 0] : [continue]}}]]
  set channel_low [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 3] < [$core yMax] ? [lindex $box 3] : [continue]}}]]
  set channel_high [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] > [$core yMin] ? [lindex $box 1] : [continue]}}]]
  set regions [list \
    spine [list $spine_low [$core yMin] $spine_high [$core yMax]] \
    "west channel" [list [$die xMin] $channel_low $spine_low $channel_high] \
    "east channel" [list $spine_high $channel_low [$die xMax] $channel_high]]
}

# Utilization
# The floorplan counts every cell of its database, flops at their scan twin's
# area, and the macros, over the core. Placement adds the port buffers and
# the repair's cells.
set floorplan_masters {}
set def [open $::env(TRIAL_FLOORPLAN_DEF)]
set in_components 0
while {[gets $def text] >= 0} {
  if {[regexp {^\s*COMPONENTS\s} $text]} {
    set in_components 1
  } elseif {[regexp {^\s*END COMPONENTS} $text]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $text -> name master]} {
    lappend floorplan_masters $master
  }
}
close $def
set floorplan_cells 0
set floorplan_macros 0
foreach name $floorplan_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan cell $name has no master in the placed database"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set floorplan_macros [expr {$floorplan_macros + $area}]
  } else {
    set floorplan_cells [expr {$floorplan_cells + $area}]
  }
}
set placed_cells 0
set placed_macros 0
set region_cells [dict create]
set region_counts [dict create]
foreach {name box} $regions {
  dict set region_cells $name 0
  dict set region_counts $name 0
}
set channel_owners [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + $area}]
    continue
  }
  set placed_cells [expr {$placed_cells + $area}]
  lassign [centre $inst] x y
  foreach {name box} $regions {
    if {[inside $box $x $y]} {
      dict set region_cells $name [expr {[dict get $region_cells $name] + $area}]
      dict incr region_counts $name
      if {$shape eq "partition"} {
        if {[string first . [$inst getName]] > 0} {
          set owner [string map {\\ ""} [lindex [split [$inst getName] .] 0]]
        } elseif {[regexp {^(rebuffer|fanout|load_slew|input|output|split|wire|max_cap|max_length)\d+$} [$inst getName]]} {
          set owner "(repair)"
        } else {
          set owner "(top level)"
        }
        dict incr channel_owners "$name|$owner"
      }
    }
  }
}
set core_area [box_area $core_box]
say "Utilization"
say [format "  core                    %s um" [box_text $core_box]]
if {$shape eq "partition"} {
  say [format "  floorplan               %.1f %%  (%.0f um2 cells with scan flops, %.0f um2 macros)" \
    [expr {100 * ($floorplan_cells + $floorplan_macros) / $core_area}] [um2 $floorplan_cells] [um2 $floorplan_macros]]
  say [format "  placed                  %.1f %%  (%.0f um2 cells)" \
    [expr {100 * ($placed_cells + $placed_macros) / $core_area}] [um2 $placed_cells]]
} else {
  set spine_area [box_area [dict get $regions spine]]
  say [format "  floorplan               %.1f %% of the core with partitions, own cells %.0f um2" \
    [expr {100 * ($floorplan_cells + $floorplan_macros) / $core_area}] [um2 $floorplan_cells]]
  say [format "  spine at floorplan      %.1f %%  (own cells over the spine)" \
    [expr {100 * $floorplan_cells / $spine_area}]]
  say [format "  placed                  %.1f %% of the core with partitions, own cells %.0f um2" \
    [expr {100 * ($placed_cells + $placed_macros) / $core_area}] [um2 $placed_cells]]
}
foreach {name box} $regions {
  say [format "  %-22s  %s um, %d cells, %.0f um2, %.1f %% as placed" $name [box_text $box] \
    [dict get $region_counts $name] [um2 [dict get $region_cells $name]] \
    [expr {100 * [dict get $region_cells $name] / [box_area $box]}]]
}
if {$shape eq "partition"} {
  foreach key [lsort -dictionary [dict keys $channel_owners]] {
    lassign [split $key |] name owner
    say [format "    %-22s  %-12s %5d cells" $name $owner [dict get $channel_owners $key]]
  }
}

# Global route
# The level's own routing resources, as its routing stage sets them. The
# router writes no congestion report when nothing is over, so an old one
# goes first.
if {[info exists ::env(TRIAL_ROUTING_TCL)]} {
  source $::env(TRIAL_ROUTING_TCL)
} else {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
file delete $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Gcell use
# The router keeps each gcell's tracks and their use by layer, where use
# counts the wires and also the tracks that blockages and the layer
# adjustments take. Gcells that touch a macro or partition are left out of
# the crowding figures, since their lower layers are mostly taken.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers $layer
  }
}

# Regions of the route
# A channel's mouths are its gcell column at the die edge, and the spine's
# first gcell column beside it, from two gcells below the channel to two
# above, where its streams turn into the spine.
set route_regions $regions
if {$shape eq "top"} {
  lappend route_regions \
    "west mouth" [list [$die xMin] $channel_low [lindex $grid_x 1] $channel_high] \
    "east mouth" [list [lindex $grid_x end-1] $channel_low [$die xMax] $channel_high] \
    "west turn" [list $spine_low [expr {$channel_low - 2 * $gcell}] [expr {$spine_low + $gcell}] [expr {$channel_high + 2 * $gcell}]] \
    "east turn" [list [expr {$spine_high - $gcell}] [expr {$channel_low - 2 * $gcell}] $spine_high [expr {$channel_high + 2 * $gcell}]]
}
set region_stats [dict create]
foreach {name box} $route_regions {
  dict set region_stats $name [dict create overflow 0 gcells 0 full 0 peak 0.0]
}
# The top's close-up picture takes the spine where the channels cross it
if {$shape eq "top"} {
  set close_up [open $stage_dir/close_up.txt w]
  puts $close_up [format "%.2f %.2f %.2f %.2f" [um [expr {$spine_low - 80 * $dbu}]] [um [expr {$channel_low - 250 * $dbu}]] \
    [um [expr {$spine_high + 80 * $dbu}]] [um [expr {$channel_high + 250 * $dbu}]]]
  close $close_up
}
set channel_names [lmap {name box} $route_regions {expr {[string match "*channel*" $name] ? $name : [continue]}}]
set sections [dict create]

set dump [open $stage_dir/gcells.txt w]
puts $dump "# gcell use of the trial global route, written by flow/common/trial.tcl"
puts $dump "units $dbu"
puts $dump "die [join $die_box " "]"
puts $dump "grid_x [join $grid_x " "]"
puts $dump "grid_y [join $grid_y " "]"
foreach entry $blocks {
  puts $dump "block [lindex $entry 0] [join [lindex $entry 1] " "]"
}
foreach layer $layers {
  puts $dump "layer [$layer getName] [string tolower [$layer getDirection]]"
}
set overflow_by_layer [dict create]
set full_by_layer [dict create]
set crowding {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
    set on_block 0
    foreach entry $blocks {
      lassign [lindex $entry 1] bx0 by0 bx1 by1
      if {[lindex $grid_x $i] < $bx1 && $bx0 < [lindex $grid_x $i+1] &&
          [lindex $grid_y $j] < $by1 && $by0 < [lindex $grid_y $j+1]} {
        set on_block 1
        break
      }
    }
    set tags {}
    foreach {name box} $route_regions {
      if {[inside $box $x $y]} {
        lappend tags $name
      }
    }

    set use {}
    set over 0
    set sums [dict create horizontal {0 0} vertical {0 0}]
    foreach layer $layers {
      set capacity [expr {int([$grid getCapacity $layer $i $j])}]
      set usage [expr {int([$grid getUsage $layer $i $j])}]
      lappend use $capacity $usage
      if {$usage > $capacity} {
        dict incr overflow_by_layer [$layer getName] [expr {$usage - $capacity}]
        incr over [expr {$usage - $capacity}]
      }
      set direction [string tolower [$layer getDirection]]
      lassign [dict get $sums $direction] total_capacity total_usage
      dict set sums $direction [list [expr {$total_capacity + $capacity}] [expr {$total_usage + $usage}]]
      if {$direction eq "horizontal"} {
        foreach name $tags {
          if {$name in $channel_names} {
            dict lappend sections "$name|$i" [$layer getName] $capacity $usage
          }
        }
      }
    }
    puts $dump "$i $j $use"
    foreach name $tags {
      dict set region_stats $name overflow [expr {[dict get $region_stats $name overflow] + $over}]
    }
    if {$on_block} {
      continue
    }

    set worst 0.0
    set all_capacity 0
    set all_usage 0
    dict for {direction pair} $sums {
      lassign $pair total_capacity total_usage
      if {$total_capacity > 0} {
        set worst [expr {max($worst, double($total_usage) / $total_capacity)}]
      }
      incr all_capacity $total_capacity
      incr all_usage $total_usage
    }
    lappend crowding [list $worst [expr {double($all_usage) / max(1, $all_capacity)}] $i $j $use $tags]
    foreach layer $layers {capacity usage} $use {
      if {$usage >= $capacity && $capacity > 0} {
        dict incr full_by_layer [$layer getName]
      }
    }
    foreach name $tags {
      dict with region_stats $name {
        incr gcells
        if {$worst >= 1.0} {
          incr full
        }
        set peak [expr {max($peak, $worst)}]
      }
    }
  }
}
close $dump

set total_overflow 0
dict for {name over} $overflow_by_layer {
  incr total_overflow $over
}
set crowding [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $crowding]]
set full [llength [lmap entry $crowding {expr {[lindex $entry 0] >= 1.0 ? 1 : [continue]}}]]
set nearly [llength [lmap entry $crowding {expr {[lindex $entry 0] >= 0.9 ? 1 : [continue]}}]]
say ""
say "Global route"
say [format "  overflow                %d tracks" $total_overflow]
dict for {name over} $overflow_by_layer {
  say [format "    %-20s  %d tracks" $name $over]
}
say [format "  gcells clear of blocks  %d, %d at 90 %% or more of a direction's tracks, %d at 100 %%" \
  [llength $crowding] $nearly $full]
foreach layer $layers {
  set count [expr {[dict exists $full_by_layer [$layer getName]] ? [dict get $full_by_layer [$layer getName]] : 0}]
  say [format "    %-20s  full in %d gcells" [$layer getName] $count]
}
say "  by region (overflow; clear gcells, at 100 %, fullest)"
foreach {name box} $route_regions {
  dict with region_stats $name {
    say [format "    %-22s  %3d tracks over; %5d gcells, %4d at 100 %%, fullest %5.1f %%" \
      $name $overflow $gcells $full [expr {100 * $peak}]]
  }
}

# Busiest cross-section of each channel, horizontal tracks over its height
foreach name $channel_names {
  set best {}
  set best_share -1.0
  dict for {key values} $sections {
    lassign [split $key |] region i
    if {$region ne $name} {
      continue
    }
    set per_layer [dict create]
    foreach {layer_name capacity usage} $values {
      lassign [expr {[dict exists $per_layer $layer_name] ? [dict get $per_layer $layer_name] : {0 0}}] c u
      dict set per_layer $layer_name [list [expr {$c + $capacity}] [expr {$u + $usage}]]
    }
    set c 0
    set u 0
    dict for {layer_name pair} $per_layer {
      incr c [lindex $pair 0]
      incr u [lindex $pair 1]
    }
    if {$c > 0 && double($u) / $c > $best_share} {
      set best_share [expr {double($u) / $c}]
      set best [list $i $per_layer]
    }
  }
  if {$best ne {}} {
    lassign $best i per_layer
    set text {}
    dict for {layer_name pair} $per_layer {
      lappend text "$layer_name [lindex $pair 1]/[lindex $pair 0]"
    }
    say [format "  busiest cross-section, %s: x %.2f um, %s" $name [um [lindex $grid_x $i]] [join $text ", "]]
  }
}

say "  most crowded gcells (use of the fuller direction, then of all layers; tracks used/of, by layer)"
foreach entry [lrange $crowding 0 9] {
  lassign $entry worst all i j use tags
  set layer_use {}
  foreach layer $layers {capacity usage} $use {
    lappend layer_use "[$layer getName] $usage/$capacity"
  }
  say [format "    %5.1f %%  %8.2f %8.2f  %s%s" [expr {100 * $worst}] \
    [um [lindex $grid_x $i]] [um [lindex $grid_y $j]] [join $layer_use ", "] \
    [expr {[llength $tags] ? "  ([join $tags {, }])" : ""}]]
}

# Worst setup paths at the slow corner, on placement estimates
estimate_parasitics -placement
proc worst_paths {name count args} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    error "no path for $name"
  }
  say [format "  %s" $name]
  set lines {}
  foreach end $ends {
    lappend lines [list [sta::time_sta_ui [$end slack]] [$end path_group_name] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  foreach entry [lsort -real -index 0 $lines] {
    say [format "    %+.3f ns  %-12s %s -> %s" {*}$entry]
  }
  set file [string map {" " _} $name]
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 {*}$args
  }
  set channel [open $::stage_dir/paths_$file.rpt w]
  puts $channel $text
  close $channel
}

say ""
say "Setup at the slow corner, placement estimates"
say [format "  WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
worst_paths "worst" 5
if {$shape eq "partition"} {
  # Bank paths
  # The SRAM read ends at the read-data flops behind A_DOUT, whose outputs
  # start the read-modify-write. The forward selects the newest copy of the
  # word (written_1, written_2 or read_data, by s2_forward_new and
  # s2_forward_old), adds s2_inc to the half that s2_high picks and writes it
  # to port B and back into written_1. The address compare that sets the
  # forward flags ends at s1_forward_new and s1_forward_old.
  set macros [get_cells [lmap entry $blocks {lindex $entry 0}]]
  set macro_inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] in $::env(SRAM_CLOCK_PINS) ? [continue] : $pin}}]
  set read_flops [get_cells $::env(TRIAL_READ_FLOPS)]
  set forward_from [get_cells $::env(TRIAL_FORWARD_FROM)]
  set forward_to [concat [get_pins $::env(TRIAL_FORWARD_PINS)] [get_cells $::env(TRIAL_FORWARD_FLOPS)]]
  set channel_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [centre $inst] x y
    foreach {name box} $regions {
      if {[inside $box $x $y]} {
        lappend channel_cells [string map {[ \\[ ] \\]} [$inst getName]]
      }
    }
  }
  worst_paths "from the SRAMs" 4 -from $macros
  worst_paths "to the SRAMs" 4 -to $macro_inputs
  worst_paths "from the read-data flops" 4 -from $read_flops
  worst_paths "through the bank channels" 4 -through [get_cells $channel_cells]
  worst_paths "forward to port B" 4 -from $forward_from -to $forward_to
  worst_paths "forward compare" 4 -to [get_cells $::env(TRIAL_COMPARE_FLOPS)]

  # Read-data flops against their pins
  set reach 0
  foreach flop $read_flops {
    set inst [$block findInst [get_full_name $flop]]
    set box [$inst getBBox]
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set dx [expr {max(0, [$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax])}]
        set dy [expr {max(0, [$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax])}]
        set reach [expr {max($reach, $dx + $dy)}]
      }
    }
  }
  say [format "  read-data flops         %d, %.2f um at most from their pins" [llength $read_flops] [um $reach]]
} else {
  # Top paths
  # The event stream enters through the west channel, the drain stream
  # leaves through the east one, and the event FIFOs, crossbar and drain
  # merger meet the partitions at their pins by the spine.
  worst_paths "event input" 4 -from [get_ports $::env(TRIAL_EVENT_PORTS)]
  worst_paths "events to the partitions" 4 -through [get_pins $::env(TRIAL_EVENT_PINS)]
  worst_paths "crossbar" 4 -through [get_pins $::env(TRIAL_CROSSBAR_PINS)]
  worst_paths "drain from the partitions" 4 -through [get_pins $::env(TRIAL_DRAIN_PINS)]
  worst_paths "drain output" 4 -to [get_ports $::env(TRIAL_DRAIN_PORTS)]
}

# Setup on the global routes, for comparison with the estimates
estimate_parasitics -global_routing
say [format "  on global routes: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
