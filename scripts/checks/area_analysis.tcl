# Cells, rows, gcell use, read-data flops and crossing paths of a routed level, for the area analysis

set out_dir $::env(AREA_OUT)
file mkdir $out_dir
set step $::env(AREA_STEP)
if {$step ni {layout timing}} {
  error "AREA_STEP is layout or timing, not '$step'"
}

proc table {name header} {
  set channel [open $::out_dir/$name.tsv w]
  puts $channel [join $header \t]
  return $channel
}

if {$step eq "layout"} {
  set shape $::env(AREA_SHAPE)
  if {$shape ni {partition top}} {
    error "AREA_SHAPE is partition or top, not '$shape'"
  }
  set_thread_count 4
  # The partition's delay chains are traced to their flops, which Liberty marks
  if {$shape eq "partition"} {
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
  }
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
  }
  proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # Outline and blocks
  set outline [table outline {item x0 y0 x1 y1}]
  puts $outline [join [concat die [box_um $die]] \t]
  puts $outline [join [concat core [box_um $core]] \t]
  close $outline
  set blocks [table blocks {name master orient x0 y0 x1 y1 halo_x0 halo_y0 halo_x1 halo_y1}]
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    }
    puts $blocks [join [concat [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient]] \
      [box_um $box] $margins] \t]
    lappend block_boxes [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  close $blocks
  if {[llength $block_boxes] == 0} {
    error "[$block getName] holds no macro or partition"
  }

  # Rows as the placer sees them, after the cuts around the halos
  set rows [table rows {name x0 y0 x1 y1}]
  foreach row [$block getRows] {
    puts $rows [join [concat [list [$row getName]] [box_um [$row getBBox]]] \t]
  }
  close $rows

  # Every cell with its master, area and centre
  set cells [table cells {name master class area x y}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $cells [join [list [$inst getName] [$master getName] [$master getType] [format %.4f $area] [um $x] [um $y]] \t]
  }
  close $cells

  if {$shape eq "partition"} {
    # Read-data flops against their pins
    # The gap is the Manhattan distance between the pin's and the flop's boxes,
    # as the placement stage holds it.
    set reach [table read_flops {macro pin flop master pin_x pin_y flop_x flop_y gap centre_distance}]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      foreach iterm [$macro getITerms] {
        if {![string match "$::env(SRAM_READ_PIN)*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          set box [$inst getBBox]
          set dx [expr {max(0, [$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax])}]
          set dy [expr {max(0, [$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax])}]
          lassign [centre $pin] px py
          lassign [centre $box] fx fy
          puts $reach [join [list [$macro getName] [[$iterm getMTerm] getName] [$inst getName] \
            [[$inst getMaster] getName] [um $px] [um $py] [um $fx] [um $fy] [um [expr {$dx + $dy}]] \
            [um [expr {abs($px - $fx) + abs($py - $fy)}]]] \t]
        }
      }
    }
    close $reach

    # Read-offset delay cells and the flops that their chain clocks
    # Each chain runs through delay cells and one leaf buffer to its flops.
    set delays [table delay_cells {cell master x y flops nearest farthest}]
    foreach inst [$block getInsts] {
      if {![string match $::env(AREA_DELAY_PATTERN) [$inst getName]]} {
        continue
      }
      lassign [centre [$inst getBBox]] x y
      set front [list $inst]
      set flops {}
      while {[llength $front] > 0} {
        set next {}
        foreach cell $front {
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {![$load isInputSignal]} {
                continue
              }
              if {[[$load getMTerm] getSigType] eq "CLOCK" || [[[$load getInst] getMaster] isSequential]} {
                lappend flops [$load getInst]
              } else {
                lappend next [$load getInst]
              }
            }
          }
        }
        set front $next
      }
      set distances [lmap flop $flops {
        lassign [centre [$flop getBBox]] fx fy
        expr {abs($fx - $x) + abs($fy - $y)}
      }]
      if {[llength $distances] == 0} {
        error "delay cell [$inst getName] clocks no flop"
      }
      puts $delays [join [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [llength $flops] \
        [um [tcl::mathfunc::min {*}$distances]] [um [tcl::mathfunc::max {*}$distances]]] \t]
    }
    close $delays
  }

  # Global route with the level's routing resources
  # The routed database keeps no gcell use, so the route is made again on its
  # placement, as its routing stage set the layers and adjustments.
  # The router skips a net that has wiring, so the detailed wires are dropped
  # in this session first. The database on disk is not written.
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "Detailed wires dropped: $dropped nets"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(AREA_ROUTING_TCL)] && $::env(AREA_ROUTING_TCL) ne ""} {
    source $::env(AREA_ROUTING_TCL)
  } else {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  file delete $out_dir/congestion.rpt
  global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

  # Gcell use, in the form that the congestion map reads
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the global route left no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
      lappend layers $layer
    }
  }
  set dump [open $out_dir/gcells.txt w]
  puts $dump "# gcell use of a global route of the routed level, written by scripts/checks/area_analysis.tcl"
  puts $dump "units $dbu"
  puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $dump "grid_x [join $grid_x " "] [$die xMax]"
  puts $dump "grid_y [join $grid_y " "] [$die yMax]"
  foreach entry $block_boxes {
    puts $dump "block [lindex $entry 0] [join [lindex $entry 1] " "]"
  }
  foreach layer $layers {
    puts $dump "layer [$layer getName] [string tolower [$layer getDirection]]"
  }
  set used 0
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set use {}
      foreach layer $layers {
        set usage [expr {int([$grid getUsage $layer $i $j])}]
        lappend use [expr {int([$grid getCapacity $layer $i $j])}] $usage
        incr used $usage
      }
      puts $dump "$i $j $use"
    }
  }
  close $dump
  if {$used == 0} {
    error "the global route left every gcell unused"
  }
  puts "Area analysis layout step of [$block getName] done"
} else {
  # Crossing paths at the slow corner on sign-off's parasitics
  foreach lib $::env(AREA_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(AREA_NETLIST)
  if {![link_design -no_black_boxes $::env(AREA_DESIGN)]} {
    error "$::env(AREA_DESIGN) does not link"
  }
  read_spef $::env(AREA_SPEF)
  set ::env(SIGNOFF_CORNER) $::env(AREA_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(AREA_SDC)
  set_propagated_clock [all_clocks]

  # Regions of the cells, as the layout step and its reader placed them
  # Names are compared without the netlist's escapes.
  set region_of [dict create]
  set file [open $::env(AREA_REGIONS)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "$::env(AREA_REGIONS): unreadable line: $line"
    }
    dict set region_of [lindex $fields 0] [lindex $fields 2]
  }
  close $file
  set members [dict create]
  set registers 0
  foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name == $::env(AREA_SRAM)" *]] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {![dict exists $region_of $name]} {
      error "$name has no region"
    }
    dict lappend members [dict get $region_of $name] $cell
    incr registers
  }
  puts "Registers and SRAMs by region: $registers"

  set paths [table paths {set start end slack}]
  proc record {set args} {
    set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 {*}$args]
    foreach end $ends {
      puts $::paths [join [list $set [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
        [format %.4f [sta::time_sta_ui [$end slack]]]] \t]
    }
    puts "$set: [llength $ends] endpoints"
  }

  # Every channel against the band, both ways
  set channels [lmap name [dict keys $members] {expr {[string match "*channel*" $name] ? $name : [continue]}}]
  set band [concat {*}[lmap name [dict keys $members] {expr {[string match "band*" $name] ? [dict get $members $name] : [continue]}}]]
  if {[llength $channels] == 0 || [llength $band] == 0} {
    error "regions '[dict keys $members]' hold no channel or no band"
  }
  foreach name $channels {
    record "$name to band" -from [dict get $members $name] -to $band
    record "band to $name" -from $band -to [dict get $members $name]
  }

  # Bank paths: the read into the read-data flops and the forward into port B
  set srams [get_cells -filter "ref_name == $::env(AREA_SRAM)" *]
  record "read" -from $srams -to [get_cells $::env(AREA_READ_FLOPS)]
  record "forward" -to [get_pins $::env(AREA_FORWARD_PINS)]
  close $paths
  puts "Area analysis timing step done"
}
