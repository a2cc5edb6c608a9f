# Placement

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/sdc_strict.tcl
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

# Global placement
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# Spare clusters in the whitespace, fixed from here on
if {[info exists ::env(SPARE_MIX)]} {
  source $::env(FLOW_DIR)/common/spares.tcl
}

# Scan chains, then placement again with them in place
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental {*}$placement_options
if {[info exists ::env(READ_FLOPS_TCL)]} {
  source $::env(READ_FLOPS_TCL)
}

# Port buffers and design repair
buffer_ports
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Macro legality
set core [$block getCoreArea]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    error "macro $name stands in [$inst getOrient], allowed are $::env(MACRO_ORIENTATIONS)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getHalo] eq "NULL"} {
    error "macro $name has no halo"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}
puts "Macros: $macro_count placed legally"

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# Constraints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set report [open $stage_dir/unconstrained.rpt w]
puts $report $setup_report
close $report
if {[string match "*unconstrained endpoint*" $setup_report]} {
  puts $setup_report
  error "unconstrained endpoints, listed in $stage_dir/unconstrained.rpt"
}

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

set cell_area 0
set macro_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } else {
    incr cell_area $area
  }
  if {[info exists ::env(SPARE_PATTERN)] && [string match $::env(SPARE_PATTERN) [$inst getName]]} {
    incr spare_area $area
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set summary [open $stage_dir/place.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "instances     %d" [llength [$block getInsts]]]
  puts $channel [format "cell area     %.0f um2" [expr {$cell_area / double($dbu * $dbu)}]]
  puts $channel [format "macro area    %.0f um2" [expr {$macro_area / double($dbu * $dbu)}]]
  puts $channel [format "utilization   %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[info exists ::env(SPARE_PATTERN)]} {
    puts $channel [format "spare area    %.0f um2" [expr {$spare_area / double($dbu * $dbu)}]]
    puts $channel [format "without spares %.1f %%" [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
  }
  puts $channel [format "setup slack   %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "setup TNS     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "hold slack    %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $summary

write_db $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
set lefs [open $stage_dir/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $lefs
