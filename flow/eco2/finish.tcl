# ECO 2 final database, netlist, checks and timing

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/eco2/netlist.tcl
source $::env(FLOW_DIR)/eco2/paths.tcl
set_propagated_clock [all_clocks]

set final_dir $::env(ECO2_FINAL_DIR)
file mkdir $final_dir
set change_dir $::env(BUILD)/$::env(FLOW_LEVEL)/1_change
set route_dir $::env(BUILD)/$::env(FLOW_LEVEL)/2_route
proc lines_of {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
set problems {}

# Held layers
# Every changed net must hold exactly the held-layer shapes that it held in
# the release.
set plan_nets [lmap line [lines_of $change_dir/route_plan.tsv] {lindex [split $line \t] 0}]
set released [dict create]
foreach line [lines_of $change_dir/held_shapes.tsv] {
  if {$line ne ""} {
    dict lappend released [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
}
set held_count 0
foreach name $plan_nets {
  set now [lsort [held_shapes [$block findNet $name]]]
  set before [expr {[dict exists $released $name] ? [lsort [dict get $released $name]] : {}}]
  incr held_count [llength $now]
  if {$now ne $before} {
    lappend problems "net $name holds [llength $now] held-layer shapes, [llength $before] in the release"
  }
}

# Routing: the router's own checks on the whole top, antennas, and nets
# without wiring
drt::check_drc -output_file $stage_dir/route_drc.rpt
set violations [llength [regexp -all -inline {violation type:} [read [set channel [open $stage_dir/route_drc.rpt]]]]]
close $channel
set antenna_total [check_antennas -report_file $stage_dir/antenna.rpt]
set antenna_eco 0
foreach name $plan_nets {
  incr antenna_eco [check_antennas -net $name]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$violations > 0} {
  lappend problems "$violations router violations"
}
if {$antenna_total > 0 || $antenna_eco > 0} {
  lappend problems "$antenna_total antenna violations, $antenna_eco on the ECO's nets"
}
if {$unrouted > 0} {
  lappend problems "$unrouted nets without wires"
}

# Final views
write_db $final_dir/$::env(DESIGN_NAME).odb
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_NAME).v
set lefs [open $final_dir/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $lefs
file copy -force $::env(ECO2_CHAIN_REPORT) $final_dir/scan_chains.rpt
foreach file {change_table.tsv taps.rpt held_shapes.rpt} {
  file copy -force $change_dir/$file $final_dir/$file
}
file copy -force $route_dir/route.rpt $final_dir/route.rpt

# Extracted timing at both corners, in both modes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
write_sdc $final_dir/$::env(DESIGN_NAME).sdc
add_shift_mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew > $stage_dir/skew.rpt
arrival_report $stage_dir/arrival.rpt
stage_summary finish

# The change's paths
# The release's points, and every pin of the used spares. A path of the
# change that misses the routed margins stops the stage, since a metal-only
# change cannot repair it.
set used {}
foreach line [lines_of $change_dir/used_spares.txt] {
  lappend used [lindex $line 1]
}
set points [lines_of $change_dir/touched_points.txt]
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend points [$iterm getName]
    }
  }
}
touched_paths $points $stage_dir/timing_after.rpt
set short {}
foreach line [lrange [lines_of $stage_dir/timing_after.rpt] 1 end] {
  lassign $line point scene check slack
  if {$slack eq "-"} {
    continue
  }
  set margin [expr {$check eq "setup" ? $::env(ROUTED_SETUP_MARGIN) : $::env(ROUTED_HOLD_MARGIN)}]
  if {$slack < $margin} {
    lappend short "$check $scene $slack ns through $point"
  }
}

# Before and after, point by point
set before [dict create]
foreach line [lrange [lines_of $change_dir/timing_before.rpt] 1 end] {
  dict set before "[lindex $line 0] [lindex $line 2]" [lindex $line 3]
}
set table [open $final_dir/changed_paths.rpt w]
puts $table [format "%-48s %-5s %8s %8s" point check release eco2]
foreach line [lrange [lines_of $stage_dir/timing_after.rpt] 1 end] {
  lassign $line point scene check slack
  set key "$point $check"
  puts $table [format "%-48s %-5s %8s %8s" $point $check \
    [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}] $slack]
}
close $table
puts [exec cat $final_dir/changed_paths.rpt]

# Places for the close-up: the used spares, and the new wiring of the
# change's nets on the layers that it may use
set boxes [open $final_dir/used_spares.txt w]
foreach name $used {
  set box [[$block findInst $name] getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $boxes

set report [open $stage_dir/finish.rpt a]
foreach channel [list stdout $report] {
  puts $channel "router violations $violations"
  puts $channel "antenna violations $antenna_total, on the change's nets $antenna_eco"
  puts $channel "nets without wires $unrouted"
  puts $channel "held-layer shapes on the changed nets $held_count, as released"
}
close $report
if {[llength $short] > 0} {
  lappend problems "paths short of their margin: [join $short {, }]"
}
if {[llength $problems] > 0} {
  error "ECO 2 finish: [join $problems {; }]"
}
