# Global route overflow, read after every global route

# The router ends a route with gcell edges over their adjusted capacity, and
# with no error, wherever real tracks are still free there. A later route
# that stores no congestion markers leaves those of an earlier one, and the
# report file is only written when there are some. So each route is read
# from its own markers, which are cleared before it, and from the gcell
# grid's use by layer.
#
# An incremental route after detailed routing is judged against the global
# routes that detailed routing started from, not against the wires, and it
# can end with no marker while its new routes and the wires beside them
# overflow. So the router counts again with routed nets held to their wires,
# through a hook of the tools (ROUTE_OVERFLOW_TCL), and its markers and
# gcell grid are read once more. That count is printed after every reading,
# and a level with ROUTE_OVERFLOW_WIRES = 1 adds it to the reading. Release
# 4.1's levels leave it out, because by that count the top's route after the
# drain output hold (175 tracks) and the partition's after the constant trees
# (23 tracks) overflow, and their stages would stop.
if {![info exists ::env(ROUTE_OVERFLOW_TCL)]} {
  error "global route overflow: ROUTE_OVERFLOW_TCL, the router's own count, is not set"
}
source $::env(ROUTE_OVERFLOW_TCL)

proc clear_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

# Index of the gcell that holds a coordinate
proc gcell_index {starts value} {
  set index 0
  for {set i 0} {$i < [llength $starts]} {incr i} {
    if {[lindex $starts $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc gcell_name {key} {
  set grid [[ord::get_db_block] getGCellGrid]
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign $key i j
  return [format "gcell %d %d at (%.2f, %.2f) um" $i $j [expr {[lindex [$grid getGridX] $i] / $microns}] \
    [expr {[lindex [$grid getGridY] $j] / $microns}]]
}

proc routing_layers {} {
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest &&
        [$layer getRoutingLevel] <= $highest} {
      lappend layers $layer
    }
  }
  return $layers
}

# Gcell edges over their adjusted capacity, as the router marks them: a dict
# of gcell to its tracks and notes
proc marker_overflow {where} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set category [$block findMarkerCategory "Global route"]
  set found [dict create]
  if {$category eq "NULL"} {
    return $found
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set layers [routing_layers]
  foreach marker [$category getAllMarkers] {
    if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
      error "global route overflow$where: unread congestion marker '[$marker getComment]'"
    }
    set box [$marker getBBox]
    set key "[gcell_index $grid_x [$box xMin]] [gcell_index $grid_y [$box yMin]]"
    set direction [string tolower [lindex [[$marker getCategory] getName] 0]]
    set direction_layers [lmap layer $layers {expr {[string tolower [$layer getDirection]] eq $direction ?
      [$layer getName] : [continue]}}]
    set tracks $over
    set notes {}
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] before notes
      incr tracks $before
    }
    lappend notes "$direction edge $over over ([join $direction_layers {, }])"
    dict set found $key [list $tracks $notes]
  }
  return $found
}

# Layers over capacity in each gcell, as a dict like the markers', and the
# gcell layer with the least room. Use counts wires, blockages and the tracks
# that the adjustments take.
proc grid_overflow {where} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "global route overflow$where: the design has no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set found [dict create]
  set worst {}
  set worst_room 1e9
  set worst_share 0.0
  foreach layer [routing_layers] {
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set capacity [expr {int([$grid getCapacity $layer $i $j])}]
        set usage [expr {int([$grid getUsage $layer $i $j])}]
        if {$capacity <= 0 && $usage <= 0} {
          continue
        }
        set note "[$layer getName] $usage of $capacity tracks"
        set room [expr {$capacity - $usage}]
        set share [expr {$capacity > 0 ? double($usage) / $capacity : 1e9}]
        if {$room < $worst_room || ($room == $worst_room && $share > $worst_share)} {
          set worst [list "$i $j" $note]
          set worst_room $room
          set worst_share $share
        }
        if {$room < 0} {
          set tracks [expr {-$room}]
          set notes {}
          if {[dict exists $found "$i $j"]} {
            lassign [dict get $found "$i $j"] before notes
            incr tracks $before
          }
          lappend notes $note
          dict set found "$i $j" [list $tracks $notes]
        }
      }
    }
  }
  return [list $found $worst]
}

# Readings by gcell, each a dict of gcell to tracks and notes, as one dict
# in which a gcell counts by its largest reading
proc merge_overflow {readings} {
  set gcells [dict create]
  foreach reading $readings {
    dict for {key entry} $reading {
      lassign $entry tracks notes
      if {[dict exists $gcells $key]} {
        lassign [dict get $gcells $key] before known
        set tracks [expr {max($tracks, $before)}]
        set notes [concat $known [lmap note $notes {expr {$note in $known ? [continue] : $note}}]]
      }
      dict set gcells $key [list $tracks $notes]
    }
  }
  return $gcells
}

# Total tracks, the worst gcell and the others, as lines; with no overflow
# the gcell layer with the least room stands in for the worst
proc overflow_lines {gcells fullest} {
  set total 0
  set worst_key ""
  foreach key [lsort -dictionary [dict keys $gcells]] {
    set tracks [lindex [dict get $gcells $key] 0]
    incr total $tracks
    if {$worst_key eq "" || $tracks > [lindex [dict get $gcells $worst_key] 0]} {
      set worst_key $key
    }
  }
  set worst "gcell: none in use"
  if {$fullest ne ""} {
    set worst "[gcell_name [lindex $fullest 0]]: [lindex $fullest 1]"
  }
  set others {}
  foreach key [lsort -dictionary [dict keys $gcells]] {
    set line "[gcell_name $key]: [join [lindex [dict get $gcells $key] 1] {; }]"
    if {$key eq $worst_key} {
      set worst $line
    } else {
      lappend others $line
    }
  }
  return [list $total $worst $others]
}

# Tracks over capacity left by the routes since the markers were cleared,
# with the worst gcell, and the router's count with routed nets on their
# wires. With ROUTE_OVERFLOW_STOP = 1 any overflow stops the stage.
proc check_route_overflow {{where ""}} {
  set own [marker_overflow $where]
  lassign [grid_overflow $where] grid fullest
  clear_route_markers
  count_route_overflow
  set counted [marker_overflow $where]
  lassign [grid_overflow $where] held held_fullest

  set router_tracks 0
  set router_edges 0
  dict for {key entry} $counted {
    incr router_tracks [lindex $entry 0]
    incr router_edges [llength [lindex $entry 1]]
  }
  set router_worst [lindex [overflow_lines [merge_overflow [list $counted $held]] $held_fullest] 1]
  set readings [list $own $grid]
  set wires [expr {[info exists ::env(ROUTE_OVERFLOW_WIRES)] && $::env(ROUTE_OVERFLOW_WIRES)}]
  if {$wires} {
    lappend readings $counted $held
  }
  lassign [overflow_lines [merge_overflow $readings] [expr {$wires ? $held_fullest : $fullest}]] total worst others

  puts "Global route overflow$where: $total tracks"
  puts "  worst $worst"
  foreach line $others {
    puts "  $line"
  }
  puts "  router, routed nets on their wires: $router_tracks tracks on $router_edges gcell\
    edges[expr {$wires ? {} : { (not counted here)}}], worst $router_worst"
  if {$total > 0 && [info exists ::env(ROUTE_OVERFLOW_STOP)] && $::env(ROUTE_OVERFLOW_STOP)} {
    error "global route overflows by $total tracks$where, worst $worst"
  }
  return $total
}

# Global route with its overflow checked
proc checked_global_route {where args} {
  clear_route_markers
  global_route {*}$args
  return [check_route_overflow $where]
}

# Incremental sessions after detailed routing
# Their global route sees the other nets' global routes, not their wires, and
# can route the changed nets over gcell edges that the wires already fill. A
# level with ROUTE_INCREMENTAL_ON_WIRES = 1 holds the routed nets to their
# wires for the session.
proc routed_incremental_on_wires {} {
  return [expr {[info exists ::env(ROUTE_INCREMENTAL_ON_WIRES)] && $::env(ROUTE_INCREMENTAL_ON_WIRES)}]
}

proc start_routed_incremental {} {
  if {[routed_incremental_on_wires]} {
    hold_routed_wires
  }
  global_route -start_incremental
}

proc end_routed_incremental {where args} {
  clear_route_markers
  global_route -end_incremental {*}$args
  if {[routed_incremental_on_wires]} {
    release_routed_wires
  }
  if {$where eq ""} {
    return 0
  }
  return [check_route_overflow $where]
}
