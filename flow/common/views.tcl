# Partition views for the top, one corner a session

# With several corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the top, so each corner gets its own session.
source $::env(FLOW_DIR)/common/load.tcl
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(VIEW_LIB)
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join [file dirname $::env(VIEW_LIB)] $::env(DESIGN_NAME).lef]
}
