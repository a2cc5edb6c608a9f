# ECO 1 final database, netlist and timing

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
set_propagated_clock [all_clocks]

set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir
set change_dir $::env(BUILD)/$::env(FLOW_LEVEL)/1_change

# Routing
# The incremental global route must leave no overflow, and the detailed
# route no violation.
proc count_matches {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set text [read [set channel [open $file]]]
  close $channel
  return [regexp -all $pattern $text]
}
set overflow 0
if {[file exists $change_dir/congestion.rpt]} {
  set text [read [set channel [open $change_dir/congestion.rpt]]]
  close $channel
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
}
drt::check_drc -output_file $stage_dir/route_drc.rpt
set violations [count_matches $stage_dir/route_drc.rpt {violation type:}]
check_antennas -report_file $stage_dir/antenna.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# The DEF goes out before extraction, which drops the router's patches
write_db $final_dir/$::env(DESIGN_NAME).odb
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_NAME).v
set lefs [open $final_dir/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $lefs
file copy -force $change_dir/scan_chains.rpt $final_dir/scan_chains.rpt

# Extracted timing at both corners, in both modes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
add_shift_mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
arrival_report $stage_dir/arrival.rpt
stage_summary finish

# Paths through the new cells, and where they stand
set new_cells [split [string trim [read [set channel [open $change_dir/new_cells.txt]]]] \n]
close $channel
set boxes [open $final_dir/new_cells.txt w]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $boxes
# The change's own paths must keep the margins that the top's repair on
# extracted wires kept. None of them needed repair, so a path that misses
# stops the stage here rather than being repaired unseen.
set short {}
set report [open $stage_dir/changed_paths.rpt w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach {kind flag} {setup -max hold -min} {
    set worst ""
    foreach name $new_cells {
      set pins [get_pins -of_objects [get_cells $name]]
      set path [lindex [find_timing_paths -through $pins -path_delay [string range $flag 1 end] -scene $scene] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_cell $name
      }
    }
    puts $report [format "%-6s %-11s worst %.3f ns through %s" $kind $scene $worst $worst_cell]
    set margin [expr {$kind eq "setup" ? $::env(ROUTED_SETUP_MARGIN) : $::env(ROUTED_HOLD_MARGIN)}]
    if {$worst < $margin} {
      lappend short [format "%s %s %.3f ns through %s" $kind $scene $worst $worst_cell]
    }
  }
}
foreach name $new_cells {
  report_checks -through [get_pins -of_objects [get_cells $name]] -path_delay min_max -scene fast -digits 3 >> $stage_dir/changed_paths_fast.rpt
  report_checks -through [get_pins -of_objects [get_cells $name]] -path_delay max -scene slow -digits 3 >> $stage_dir/changed_paths_slow.rpt
}
close $report
puts [exec cat $stage_dir/changed_paths.rpt]

set report [open $stage_dir/finish.rpt a]
foreach channel [list stdout $report] {
  puts $channel "global route overflow $overflow"
  puts $channel "router violations $violations"
  puts $channel "nets without wires $unrouted"
}
close $report
if {[llength $short] > 0} {
  error "ECO paths short of their margin: [join $short {, }]"
}
if {$overflow > 0 || $violations > 0 || $unrouted > 0} {
  error "ECO routing: $overflow overflow, $violations violations, $unrouted nets without wires"
}
