# Clock tree and timing repair

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/sdc_strict.tcl
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock leaves built by hand
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
  detailed_placement
}

# Spare flops are ordinary sinks of the tree, which refuses a dont_touch
# sink, so they get dont_touch once it is built.
set spare_flops {}
if {[info exists ::env(SPARE_PATTERN)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PATTERN) [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend spare_flops $inst
    }
  }
}

# Tree
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[env_list CTS_TOOL_ARGS]
set_propagated_clock [all_clocks]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/sdc_strict.tcl
estimate_parasitics -placement
report_clock_skew -digits 3 > $stage_dir/skew.rpt
stage_report tree

# Repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}[env_list REPAIR_DESIGN_TOOL_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
detailed_placement
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
report_clock_skew -digits 3 >> $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set chains 0
foreach inst [$block getInsts] {
  if {[string match "rebuffer*" [$inst getName]]} {
    incr chains
  }
}
stage_report 4_cts [list "rebuffers" $chains]

write_db $stage_dir/4_cts.odb
