# Partition views for the top, one corner a run

# With several corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the top, so each corner gets its own run.
source $::env(FLOW_DIR)/common/load.tcl
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(VIEW_LIB)
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join [file dirname $::env(VIEW_LIB)] $::env(DESIGN_NAME).lef]
}
