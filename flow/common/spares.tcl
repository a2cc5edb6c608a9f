# Spare clusters

# Clusters stand on a grid over each region that holds logic, each moved to
# the nearest whitespace that the global placement left, and their cells go
# straight onto legal sites as FIXED. The placer and the legalizer then work
# around them, and nothing later moves them. Logic spares and ties are also
# dont_touch, so that no repair resizes or removes them. The flops stay free
# until the tree is built, since stitching and the tree builder connect them.
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set twin_masters [dict values [dict create {*}$::env(SCAN_TWINS)]]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Regions
# band: the core east of the macros; channel: a gap between two macros stacked
# in a column; spine: the core between the west and east blocks.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [dbu $::env(MACRO_PLACE_HALO)]

proc region_boxes {kind} {
  set core $::core
  set boxes {}
  switch $kind {
    band {
      set east [$core xMin]
      foreach macro $::macros {
        set east [expr {max($east, [[$macro getBBox] xMax] + $::halo)}]
      }
      lappend boxes [list $east [$core yMin] [$core xMax] [$core yMax]]
    }
    channel {
      set stacked [lsort -integer -index 1 [lmap macro $::macros {
        set box [$macro getBBox]
        list $macro [$box yMin] [$box yMax] [$box xMin] [$box xMax]
      }]]
      foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
        set bottom [expr {[lindex $lower 2] + $::halo}]
        set top [expr {[lindex $upper 1] - $::halo}]
        if {$top - $bottom >= [dbu $::env(SPARE_CHANNEL_MIN)]} {
          lappend boxes [list [lindex $lower 3] $bottom [lindex $lower 4] $top]
        }
      }
    }
    spine {
      set middle [expr {([$core xMin] + [$core xMax]) / 2}]
      set west [$core xMin]
      set east [$core xMax]
      foreach macro $::macros {
        set box [$macro getBBox]
        if {[$box xMax] <= $middle} {
          set west [expr {max($west, [$box xMax] + $::halo)}]
        } elseif {[$box xMin] >= $middle} {
          set east [expr {min($east, [$box xMin] - $::halo)}]
        }
      }
      lappend boxes [list $west [$core yMin] $east [$core yMax]]
    }
    default {
      error "unknown spare region $kind"
    }
  }
  return $boxes
}

# Grid points, with the region each stands in and its domain
set points {}
set index 0
set channel_index 0
foreach {kind columns rows} $::env(SPARE_GRID) {
  foreach box [region_boxes $kind] {
    lassign $box x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        if {$kind eq "channel"} {
          set name [format c%02d $channel_index]
          incr channel_index
        } else {
          set name [format "%s%02d" [string index $kind 0] $index]
          incr index
        }
        lappend points [list $name $kind core_clk [expr {round($x)}] [expr {round($y)}] $box]
      }
    }
  }
}

# Anchors by port groups
# Each stands at the median place of the registers that the group's ports
# reach through at most four cells.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"}]
}
proc port_registers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_flop $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" &&
                ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict values $found]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
if {[info exists ::env(SPARE_ANCHORS)]} {
  set spine [lindex [region_boxes spine] 0]
  foreach {name pattern clock} $::env(SPARE_ANCHORS) {
    set registers [port_registers $pattern]
    if {[llength $registers] == 0} {
      error "no registers behind the ports $pattern"
    }
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    lappend points [list $name anchor $clock [median $xs] [median $ys] $spine]
    puts [format "anchor %-8s %4d registers behind %s, median at %.1f %.1f" $name [llength $registers] \
      $pattern [um [median $xs]] [um [median $ys]]]
  }
}

# Cells of a cluster
proc masters_of {pairs} {
  set list {}
  foreach {name count} $pairs {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend list $master
    }
  }
  return $list
}
proc kind_of {master} {
  regsub {^sg13g2_} [$master getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# Occupancy
# Bins one site-row high and eight sites wide hold the area that the global
# placement put there. Macros with their halos, blockages and cells already
# fixed make a bin unusable.
set bin_width [expr {8 * $site_width}]
set bin_columns [expr {([$core dx] + $bin_width - 1) / $bin_width}]
set bin_rows [expr {[$core dy] / $row_height}]
array set used {}
array set blocked {}
proc bin_span {x0 y0 x1 y1} {
  set c0 [expr {max(0, ($x0 - [$::core xMin]) / $::bin_width)}]
  set c1 [expr {min($::bin_columns - 1, ($x1 - 1 - [$::core xMin]) / $::bin_width)}]
  set r0 [expr {max(0, ($y0 - [$::core yMin]) / $::row_height)}]
  set r1 [expr {min($::bin_rows - 1, ($y1 - 1 - [$::core yMin]) / $::row_height)}]
  return [list $c0 $c1 $r0 $r1]
}
proc mark_blocked {x0 y0 x1 y1} {
  lassign [bin_span $x0 $y0 $x1 $y1] c0 c1 r0 r1
  for {set r $r0} {$r <= $r1} {incr r} {
    for {set c $c0} {$c <= $c1} {incr c} {
      set ::blocked($c,$r) 1
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    mark_blocked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst isFixed]} {
    mark_blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    set area [expr {double([$box dx]) * [$box dy]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [bin_span $x $y [expr {$x + 1}] [expr {$y + 1}]] c - r -
    if {[info exists used($c,$r)]} {
      set used($c,$r) [expr {$used($c,$r) + $area}]
    } else {
      set used($c,$r) $area
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whitespace
# Candidates lie on the site grid within SPARE_SEARCH of the grid point and
# inside the region. The cost is the placed area that the cluster's box
# covers, plus a small charge for the distance.
proc find_place {x y width height box {search ""}} {
  lassign $box bx0 by0 bx1 by1
  set reach [dbu [expr {$search eq "" ? $::env(SPARE_SEARCH) : $search}]]
  set best {}
  set best_cost {}
  set step [expr {2 * $::bin_width}]
  for {set dy -$reach} {$dy <= $reach} {incr dy $::row_height} {
    set y0 [expr {[$::core yMin] + (($y - $height / 2 + $dy - [$::core yMin]) / $::row_height) * $::row_height}]
    if {$y0 < $by0 || $y0 + $height > $by1} {
      continue
    }
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      set x0 [expr {[$::core xMin] + (($x - $width / 2 + $dx - [$::core xMin]) / $::bin_width) * $::bin_width}]
      if {$x0 < $bx0 || $x0 + $width > $bx1} {
        continue
      }
      lassign [bin_span $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] c0 c1 r0 r1
      set cost 0.0
      set free 1
      for {set r $r0} {$r <= $r1 && $free} {incr r} {
        for {set c $c0} {$c <= $c1} {incr c} {
          if {[info exists ::blocked($c,$r)]} {
            set free 0
            break
          }
          if {[info exists ::used($c,$r)]} {
            set cost [expr {$cost + $::used($c,$r)}]
          }
        }
      }
      if {!$free} {
        continue
      }
      set cost [expr {$cost + 0.5 * (abs($dx) + abs($dy)) * $::row_height}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x0 $y0 $cost]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Rows by their lower edge, for their orientation
array set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] - y
  set row_orient($y) [$row getOrient]
}

# Insertion
set rows_per_cluster $::env(SPARE_CLUSTER_ROWS)
set report_lines {}
set clusters {}
set total_cells 0
set total_area 0
foreach point $points {
  lassign $point name kind clock x y box
  set spares [masters_of $::env(SPARE_MIX)]
  if {$kind eq "channel"} {
    lappend spares {*}[masters_of [env_list SPARE_CHANNEL_EXTRA]]
  }

  # Tie loads: logic inputs and flop data low, flop resets high
  set low_loads 0
  set high_loads 0
  foreach master $spares {
    if {[$master getName] in $::twin_masters} {
      incr low_loads
      incr high_loads
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr low_loads
      }
    }
  }
  set low_count [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
  set high_count [expr {($high_loads + $tie_fanout - 1) / $tie_fanout}]
  set cells [concat [lrepeat $low_count $tie_low] [lrepeat $high_count $tie_high] $spares]

  # Box: rows of equal length, in whole sites
  set length 0
  foreach master $cells {
    incr length [$master getWidth]
  }
  set width [expr {(($length / $rows_per_cluster + [lindex [lsort -integer [lmap m $cells {$m getWidth}]] end]) \
    / $site_width + 1) * $site_width}]
  set height [expr {$rows_per_cluster * $row_height}]
  # An anchor can look further than a grid point (SPARE_ANCHOR_SEARCH)
  set search ""
  if {$kind eq "anchor" && [info exists ::env(SPARE_ANCHOR_SEARCH)]} {
    set search $::env(SPARE_ANCHOR_SEARCH)
  }
  set place [find_place $x $y $width $height $box $search]
  if {$place eq ""} {
    error "no whitespace for spare cluster $name near [um $x] [um $y]"
  }
  lassign $place x0 y0 covered

  # Cells row by row, ties first
  set counts {}
  set low_nets {}
  set high_nets {}
  for {set n 0} {$n < $low_count} {incr n} {
    lappend low_nets [odb::dbNet_create $block "spare_${name}_low_$n"]
  }
  for {set n 0} {$n < $high_count} {incr n} {
    lappend high_nets [odb::dbNet_create $block "spare_${name}_high_$n"]
  }
  set low_next 0
  set high_next 0
  set row 0
  set cursor $x0
  set area 0
  foreach master $cells {
    if {$cursor + [$master getWidth] > $x0 + $width} {
      incr row
      set cursor $x0
    }
    if {$row >= $rows_per_cluster} {
      error "spare cluster $name does not fit in $rows_per_cluster rows"
    }
    set kind_name [kind_of $master]
    set n [expr {[dict exists $counts $kind_name] ? [dict get $counts $kind_name] : 0}]
    dict set counts $kind_name [expr {$n + 1}]
    set inst [odb::dbInst_create $block $master "spare_${name}_${kind_name}_$n"]
    set row_y [expr {$y0 + $row * $row_height}]
    $inst setOrient $row_orient($row_y)
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    incr area [expr {[$master getWidth] * [$master getHeight]}]

    if {$master eq $tie_low} {
      [$inst findITerm L_LO] connect [lindex $low_nets [expr {$low_next / $tie_fanout}]]
      incr low_next $tie_fanout
      $inst setDoNotTouch 1
      continue
    }
    if {$master eq $tie_high} {
      [$inst findITerm L_HI] connect [lindex $high_nets [expr {$high_next / $tie_fanout}]]
      incr high_next $tie_fanout
      $inst setDoNotTouch 1
      continue
    }
    lappend cluster_cells($name) $inst
  }

  # Connections
  # A flop takes its domain's clock port net, a low data pin and a high
  # reset, and is stitched later like any scan flop.
  set low_load 0
  set high_load 0
  foreach inst $cluster_cells($name) {
    set master [$inst getMaster]
    if {[$master getName] in $twin_masters} {
      [$inst findITerm D] connect [lindex $low_nets [expr {$low_load / $tie_fanout}]]
      incr low_load
      [$inst findITerm RESET_B] connect [lindex $high_nets [expr {$high_load / $tie_fanout}]]
      incr high_load
      set clock_port [$block findBTerm $clock]
      if {$clock_port eq "NULL"} {
        error "no clock port $clock for spare cluster $name"
      }
      [$inst findITerm CLK] connect [$clock_port getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect [lindex $low_nets [expr {$low_load / $tie_fanout}]]
        incr low_load
      }
    }
    $inst setDoNotTouch 1
  }

  # The cluster's box is taken from the occupancy
  mark_blocked $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  lappend clusters [list $name [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] $clock]
  set cell_count [expr {[llength $cells]}]
  incr total_cells $cell_count
  incr total_area $area
  lappend report_lines [format "%-8s %-8s %-9s %9.2f %9.2f %6.2f x %5.2f %3d cells %7.1f um2  moved %6.1f um  covered %6.1f um2" \
    $name $kind $clock [um $x0] [um $y0] [um $width] [um $height] $cell_count [expr {$area / double($dbu * $dbu)}] \
    [expr {[um [expr {abs($x0 + $width / 2 - $x) + abs($y0 + $height / 2 - $y)}]]}] \
    [expr {($covered - 0.0) / double($dbu * $dbu)}]]
}
global_connect

# Reach
# Worst Manhattan distance from a standard cell to the nearest cluster's
# centre. At the top the channels hold only port buffers, so only the
# regions in SPARE_REACH_REGIONS count there.
set region_list {}
foreach kind [env_list SPARE_REACH_REGIONS] {
  lappend region_list {*}[region_boxes $kind]
}
set worst 0
set worst_cell ""
set left_out 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $::env(SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set inside [expr {[llength $region_list] == 0}]
  foreach box $region_list {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr left_out
    continue
  }

  # The global placement still leaves a few cells over a macro or its halo,
  # where no row runs and the legalizer will find them a place later.
  set over_macro 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x >= [$box xMin] - $halo && $x < [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set over_macro 1
      break
    }
  }
  if {$over_macro} {
    incr unplaced
    continue
  }
  set nearest {}
  foreach cluster $clusters {
    lassign $cluster - cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.1f %.1f" [$inst getName] [um $x] [um $y]]
  }
}

set report [open $stage_dir/spares.rpt w]
foreach channel [list stdout $report] {
  puts $channel "cluster  region   domain         x         y   box (um)"
  puts $channel [join $report_lines \n]
  puts $channel [format "clusters      %d" [llength $clusters]]
  puts $channel [format "spare cells   %d" $total_cells]
  puts $channel [format "spare area    %.1f um2" [expr {$total_area / double($dbu * $dbu)}]]
  puts $channel [format "reach         %.1f um at most, from %s" [um $worst] $worst_cell]
  puts $channel [format "over a macro  %d cells, or its halo, not yet legalized" $unplaced]
  puts $channel [format "left out      %d cells outside %s" $left_out [expr {[llength $region_list] ? [env_list SPARE_REACH_REGIONS] : "nothing"}]]
}
close $report
if {[um $worst] > $::env(SPARE_REACH)} {
  error "a standard cell lies [um $worst] um from the nearest spare cluster, over $::env(SPARE_REACH)"
}

write_db $stage_dir/3_spares.odb
