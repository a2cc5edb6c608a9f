# edu_top routing

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
set_propagated_clock [all_clocks]

# Diodes at the partition edges
# The partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs, nor count its drivers. A diode goes beside
# each partition input pin and beside each of the top's gates that a
# partition output drives.
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_count 0
set diodes {}
proc add_diode {net x y} {
  set name antenna_partition_$::diode_count
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm $::env(ANTENNA_PIN)] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diodes $diode
  incr ::diode_count
}
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the halo, level with the pin
      lassign [$iterm getAvgXY] found x y
      if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - round(2 * $dbu)}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
foreach diode $diodes {
  $diode setDoNotTouch 1
}
puts "Partition diodes: $diode_count"
check_placement -verbose

# Routing resources
source $::env(FLOW_DIR)/top/fastroute.tcl

# Global route
# Overflow is read from the congestion report, which lists every gcell edge
# over its capacity, and any left stops the stage before detailed routing.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set text [read [set channel [open $report]]]
  close $channel
  return [regexp -all {violation type:} $text]
}

proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set text [read [set channel [open $report]]]
  close $channel
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  return $overflow
}
# The router writes no report when nothing is over, so an old one goes first.
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repair.rpt $stage_dir/congestion_antenna.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion
set overflow [route_overflow $stage_dir/congestion.rpt]
puts "Global route overflow: $overflow tracks"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route overflows by $overflow tracks, see $stage_dir/congestion.rpt"
}
estimate_parasitics -global_routing
stage_summary global_route
arrival_report $stage_dir/arrival_global_route.rpt

# Root delay again
# A shortfall on the global routes is made up by the same delay cells,
# sized on placement estimates.
set shortfall [expr {[estimated_arrival_target] - [mean_arrival core_clk]}]
if {$shortfall > $::env(ROOT_DELAY_MARGIN)} {
  global_route -start_incremental
  estimate_parasitics -placement
  delay_root core_clk [expr {[mean_arrival core_clk] + $shortfall}]
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set shortfall [expr {[mean_arrival core_clk] - [mean_arrival axil_clk]}]
if {$shortfall > $::env(ROOT_DELAY_MARGIN)} {
  global_route -start_incremental
  estimate_parasitics -placement
  delay_root axil_clk [expr {[mean_arrival axil_clk] + $shortfall}]
  global_route -end_incremental
  estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
arrival_report $stage_dir/arrival.rpt

# Repair on the global routes
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}[env_list REPAIR_DESIGN_TOOL_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
repair_hold
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
puts "Global route overflow after repair: [route_overflow $stage_dir/congestion_repair.rpt] tracks"
estimate_parasitics -global_routing
stage_summary global_route_repaired

# Antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna.rpt
set overflow [route_overflow $stage_dir/congestion_antenna.rpt]
puts "Global route overflow after antenna repair: $overflow tracks"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route overflows by $overflow tracks, see $stage_dir/congestion_antenna.rpt"
}

# Fill without decap cells, which break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]

# Repair on extracted wires
# The estimates misjudge the long stream wires in the channels, so output
# paths can come out with more hold delay than they need and short of setup.
# The router's own repair on extracted wires is a hook of the tools.
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}

drt::check_drc -output_file $stage_dir/route_drc.rpt
set violations [route_violations $stage_dir/route_drc.rpt]
check_antennas -report_file $stage_dir/antenna.rpt
arrival_report $stage_dir/arrival.rpt
stage_summary route
set report [open $stage_dir/route.rpt a]
puts $report "router violations $violations"
close $report
if {$violations > 0} {
  error "$violations router violations left, see $stage_dir/route_drc.rpt"
}

write_db $stage_dir/5_route.odb
write_def $stage_dir/5_route.def
