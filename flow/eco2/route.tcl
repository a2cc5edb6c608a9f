# ECO 2 routing in a scratch session of the patched DEF

source $::env(FLOW_DIR)/common/overflow.tcl
source $::env(FLOW_DIR)/eco2/netlist.tcl
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(BUILD)/$::env(FLOW_LEVEL)/$::env(STAGE)
file mkdir $stage_dir
set started [clock milliseconds]

# Plan: net, whole or branch, and for a branch the new pins
set whole {}
set branches {}
set channel [open $::env(ECO2_PLAN)]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  lassign $fields name treatment
  if {$treatment eq "whole"} {
    lappend whole $name
  } else {
    lappend branches $name [lrange $fields 2 end]
  }
}
close $channel

# Temporary nets
# Each joins a net's new pins to the point of the net's wiring nearest them,
# on a Metal2 or Metal3 segment away from its ends and vias. There the
# temporary net gets a pin of its own, a piece of the segment that the net
# leaves to it in this session. After the splice the branch ends on the
# segment, which the net keeps whole. A piece of Metal4 could only be
# reached from below, since Via4 is held, and the router then shorted a
# Metal3 neighbour there.
set tap_layers {Metal2 Metal3}
set window [expr {$dbu / 2}]
proc tap_point {net spot} {
  set wire [$net getWire]
  set vias {}
  set segments {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[[$shape getTechLayer] getName] in $::tap_layers} {
      lappend segments [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $spot sx sy
  set best ""
  set keep [expr {2 * $::window}]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
      set low [expr {$x0 + $keep + ($y1 - $y0) / 2}]
      set high [expr {$x1 - $keep - ($y1 - $y0) / 2}]
      set along $sx
    } else {
      set low [expr {$y0 + $keep + ($x1 - $x0) / 2}]
      set high [expr {$y1 - $keep - ($x1 - $x0) / 2}]
      set along $sy
    }
    if {$low > $high} {
      continue
    }
    # From the spot's projection outward in steps of the window, on the
    # 10 nm grid, to the first point that is clear of the net's vias
    set start [expr {min(max($along, $low), $high)}]
    for {set step 0} {$step * $::window <= $high - $low} {incr step} {
      set found 0
      foreach point [list [expr {$start - $step * $::window}] [expr {$start + $step * $::window}]] {
        if {$point < $low || $point > $high} {
          continue
        }
        set point [expr {$point / 10 * 10}]
        if {$horizontal} {
          set px $point
          set py [expr {($y0 + $y1) / 2}]
        } else {
          set px [expr {($x0 + $x1) / 2}]
          set py $point
        }
        set clear 1
        foreach via $vias {
          if {abs([lindex $via 0] - $px) < $keep && abs([lindex $via 1] - $py) < $keep} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        set far [expr {abs($px - $sx) + abs($py - $sy)}]
        if {$best eq "" || $far < [lindex $best end]} {
          set best [list $segment $horizontal $px $py $far]
        }
        set found 1
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

set routed $whole
set taps [dict create]
set branch_map [open $stage_dir/branches.tsv w]
set index 0
foreach {name pins} $branches {
  set net [$block findNet $name]
  set new_pins {}
  foreach {inst_name pin} $pins {
    lappend new_pins [[$block findInst $inst_name] findITerm $pin]
  }
  set spot [mean_spot [lmap iterm $new_pins {pin_spot $iterm}]]
  set point [tap_point $net $spot]
  if {$point eq ""} {
    error "ECO: net $name has no Metal2 or Metal3 segment to branch from"
  }
  lassign $point segment horizontal px py far
  lassign $segment layer x0 y0 x1 y1
  if {$horizontal} {
    set piece [list [expr {$px - $window}] $y0 [expr {$px + $window}] $y1]
  } else {
    set piece [list $x0 [expr {$py - $window}] $x1 [expr {$py + $window}]]
  }
  set branch [odb::dbNet_create $block $::env(ECO2_NET_PREFIX)branch_$index]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$piece
  $bpin setPlacementStatus FIRM
  dict set taps $name [list $segment $piece]
  puts $branch_map [join [list [$branch getName] $name $layer [format %.3f [um $px]] [format %.3f [um $py]] \
    [format %.2f [um $far]]] \t]
  lappend routed [$branch getName]
  incr index
}
close $branch_map

# Every other signal net is held as special wiring
# The router moves neighbouring wires and clock trunks of any net that it
# may touch, so here each of them becomes special, its wiring special wires
# that the router keeps and routes around. Only this session's new wiring
# leaves it. A net that a branch taps leaves the piece of its segment at
# the tap to the temporary net's pin.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $routed} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set split ""
  if {[dict exists $taps [$net getName]]} {
    set split [dict get $taps [$net getName]]
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    set layer [$shape getTechLayer]
    set box [list [[$shape getBox] xMin] [[$shape getBox] yMin] [[$shape getBox] xMax] [[$shape getBox] yMax]]
    if {$split ne "" && [concat [$layer getName] $box] eq [lindex $split 0]} {
      lassign $box x0 y0 x1 y1
      lassign [lindex $split 1] p0 q0 p1 q1
      if {$x1 - $x0 >= $y1 - $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $p0 $y1 NONE
        odb::dbSBox_create $swire $layer $p1 $y0 $x1 $y1 NONE
      } else {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $q0 NONE
        odb::dbSBox_create $swire $layer $x0 $q1 $x1 $y1 NONE
      }
      continue
    }
    odb::dbSBox_create $swire $layer {*}$box NONE
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "held as special: $held nets; routed: [llength $routed] nets"

# Routing on Metal2 to Metal4, pins reached through Via1
set_routing_layers -signal $::env(ECO2_SIGNAL_LAYERS)
set global_started [clock milliseconds]
checked_global_route " of the ECO's nets" -congestion_report_file $stage_dir/congestion.rpt
set global_time [expr {([clock milliseconds] - $global_started) / 1000.0}]
clear_route_markers
set detailed_started [clock milliseconds]
detailed_route -bottom_routing_layer $::env(ECO2_BOTTOM_LAYER) -top_routing_layer $::env(ECO2_TOP_LAYER) \
  -output_drc $stage_dir/route_drc.rpt -verbose 1 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
set detailed_time [expr {([clock milliseconds] - $detailed_started) / 1000.0}]

# Router findings
# A temporary net and its net are one net after the splice, so what the
# router finds between the two alone (shorts where they meet, small pieces
# where a segment is split) is left; any other finding stops the stage. The
# final stage checks the spliced layout as a whole.
set branch_of [dict create]
set channel [open $stage_dir/branches.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] branch name
  dict set branch_of $branch $name
}
close $channel
set findings {}
set excused 0
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc judge {kind sources where} {
  set excuse 0
  dict for {branch name} $::branch_of {
    set same_net [expr {[llength $sources] > 0}]
    foreach source $sources {
      if {$source ni [list [plain $name] [plain $branch]]} {
        set same_net 0
      }
    }
    if {$same_net} {
      set excuse 1
    }
  }
  if {$excuse} {
    incr ::excused
  } else {
    lappend ::findings "$kind at $where ([join $sources {, }])"
  }
}
if {[file exists $stage_dir/route_drc.rpt]} {
  set channel [open $stage_dir/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type: (.+)$} $line -> kind]} {
      set sources {}
    } elseif {[regexp {srcs: (.*)$} $line -> names]} {
      foreach token $names {
        if {[string match net:* $token]} {
          lappend sources [plain [string range $token 4 end]]
        } else {
          lappend sources $token
        }
      }
    } elseif {[regexp {bbox = (.*)$} $line -> where]} {
      judge $kind $sources $where
    }
  }
  close $channel
}
puts "router findings: [llength $findings], between a net and its branch: $excused"
if {[llength $findings] > 0} {
  error "ECO: the router left [llength $findings] violations: [join $findings {; }]"
}

# Each routed net: layers, wire length and vias
set report [open $stage_dir/route.rpt w]
puts $report [format "%-36s %9s  %s" net "length um" "layers and vias"]
set total 0
foreach name $routed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO: net $name has no wiring after routing"
    }
    puts $report [format "%-36s %9s  %s" $name - "no wiring, a single pin"]
    continue
  }
  set counts [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr counts [$via getName]
    } else {
      dict incr counts [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  set parts {}
  foreach key [lsort [dict keys $counts]] {
    set value [dict get $counts $key]
    lappend parts [expr {[string match Metal* $key] ? [format "%s %.1f um" $key [um $value]] : "$key $value"}]
  }
  set length [um [$wire getLength]]
  set total [expr {$total + $length}]
  puts $report [format "%-36s %9.1f  %s" $name $length [join $parts {, }]]
}
puts $report [format "%-36s %9.1f" total $total]
puts $report [format "global route %.1f s, detailed route %.1f s, stage %.1f s" $global_time $detailed_time \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
puts [exec cat $stage_dir/route.rpt]

# Only the routed nets keep wiring in the DEF that leaves the session
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $stage_dir/2_route.def
