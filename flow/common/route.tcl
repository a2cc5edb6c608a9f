# Global and detailed routing

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/overflow.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Input diodes
# The top's wires into this block see only its abstract, which has no antenna
# figures, so each input gets a diode beside its buffer here.
if {[info exists ::env(PORT_DIODE)]} {
  set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE)]
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {[$box xMin] - 20 * $dbu}] [$box yMin]
    $diode setPlacementStatus PLACED
  }
  detailed_placement
  global_connect
  puts "Input diodes: $diodes"
}

# Global route
# Metal2 and Metal3 carry most pin access, so they are derated hardest.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Without -allow_congestion the router still ends with gcell edges over their
# adjusted capacity where real tracks are free, so every route is checked.
set overflow [checked_global_route "" -congestion_report_file $stage_dir/congestion.rpt -verbose]
estimate_parasitics -global_routing
stage_report global_route [list "overflow" $overflow]

# Repair on global routes
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}[env_list REPAIR_DESIGN_TOOL_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
detailed_placement
global_route -start_incremental
checked_global_route " after repair" -end_incremental
estimate_parasitics -global_routing

# Antennas
clear_route_markers
repair_antennas $::env(PORT_DIODE) -iterations 5 -ratio_margin 30
check_route_overflow " after antenna repair"
detailed_placement
check_placement -verbose

# Fill before detailed routing, no decap
filler_placement $::env(FILL_CELLS)
global_connect

# Detailed route
clear_route_markers
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
check_route_overflow " in detailed routing"

# Buffers of constant nets, and their wires again
if {[info exists ::env(CONSTANT_WIRE_PER_DRIVE)]} {
  source $::env(FLOW_DIR)/common/constant_trees.tcl
  if {[routed_incremental_on_wires]} {
    set ::constant_wire_lengths [routed_wire_lengths]
  }
  start_routed_incremental
  if {[size_constant_trees [list $::env(CONSTANT_BUFFER_CELLS) $::env(CONSTANT_INVERTER_CELLS)]] > 0} {
    remove_fillers
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    end_routed_incremental " after the constant trees"
    clear_route_markers
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 0 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
    check_route_overflow " in detailed routing of the constant trees"
  } else {
    end_routed_incremental ""
  }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set wiring_faults [check_wiring]
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
}

write_db $stage_dir/5_route.odb

# Figures on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
stage_report 5_route [list "drc" $drc_count "antennas" $antennas "wiring" $wiring_faults]
