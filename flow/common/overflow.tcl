# Global route overflow, read after every global route

# The router ends a route with gcell edges over their adjusted capacity, and
# with no error, wherever real tracks are still free there. A later route
# that stores no congestion markers leaves those of an earlier one, and the
# report file is only written when there are some. So each route is read
# from its own markers, which are cleared before it, and from the gcell
# grid's use by layer.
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

# Tracks over capacity left by the routes since the markers were cleared,
# printed with each gcell and layer. With ROUTE_OVERFLOW_STOP = 1 any
# overflow stops the stage.
proc check_route_overflow {{where ""}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "global route overflow$where: the design has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest &&
        [$layer getRoutingLevel] <= $highest} {
      lappend layers $layer
    }
  }

  # Layers over capacity in each gcell
  # Use counts wires, blockages and the tracks that the adjustments take.
  # Detailed routing clears it, so after that only the markers tell.
  set over_layers [dict create]
  set over_tracks [dict create]
  foreach layer $layers {
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set capacity [expr {int([$grid getCapacity $layer $i $j])}]
        set usage [expr {int([$grid getUsage $layer $i $j])}]
        if {$usage > $capacity} {
          dict lappend over_layers "$i $j" "[$layer getName] $usage of $capacity tracks"
          dict incr over_tracks "$i $j" [expr {$usage - $capacity}]
        }
      }
    }
  }

  # Gcell edges over their adjusted capacity, as the router marks them
  set edges [dict create]
  set marker_tracks [dict create]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach marker [$category getAllMarkers] {
      if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
        error "global route overflow$where: unread congestion marker '[$marker getComment]'"
      }
      set box [$marker getBBox]
      set key "[gcell_index $grid_x [$box xMin]] [gcell_index $grid_y [$box yMin]]"
      set direction [string tolower [lindex [[$marker getCategory] getName] 0]]
      set direction_layers [lmap layer $layers {expr {[string tolower [$layer getDirection]] eq $direction ?
        [$layer getName] : [continue]}}]
      dict lappend edges $key "$direction edge $over over ([join $direction_layers {, }])"
      dict incr marker_tracks $key $over
    }
  }

  set total 0
  set lines {}
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $over_tracks] [dict keys $marker_tracks]]]] {
    lassign $key i j
    set tracks 0
    set notes {}
    foreach figures [list $over_tracks $marker_tracks] {
      if {[dict exists $figures $key]} {
        set tracks [expr {max($tracks, [dict get $figures $key])}]
      }
    }
    foreach notes_by_gcell [list $over_layers $edges] {
      if {[dict exists $notes_by_gcell $key]} {
        lappend notes {*}[dict get $notes_by_gcell $key]
      }
    }
    incr total $tracks
    lappend lines [format "gcell %d %d at (%.2f, %.2f) um: %s" $i $j [expr {[lindex $grid_x $i] / $microns}] \
      [expr {[lindex $grid_y $j] / $microns}] [join $notes {; }]]
  }
  puts "Global route overflow$where: $total tracks"
  foreach line $lines {
    puts "  $line"
  }
  if {$total > 0 && [info exists ::env(ROUTE_OVERFLOW_STOP)] && $::env(ROUTE_OVERFLOW_STOP)} {
    error "global route overflows by $total tracks$where, [lindex $lines 0]"
  }
  return $total
}

# Global route with its overflow checked
proc checked_global_route {where args} {
  clear_route_markers
  global_route {*}$args
  return [check_route_overflow $where]
}
