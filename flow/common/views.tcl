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
if {$routed && [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  # Sign-off's extraction
  # Views on the router's own extraction gave the scan outputs' clock-to-output arcs 0.05 ns
  # less than flat timing at the fast corner, most of it on the partition's clock tree.
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

  # Corner parasitics
  # Sign-off times the slow corner at maximum and the fast one at minimum RC, written as the
  # nominal extraction with its capacitance scaled by 1.12 and 0.88. Views extracted at nominal
  # for every corner gave clock-to-output arcs up to 0.16 ns short at the slow corner, so the
  # view's parasitics are scaled the same way and read back.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
  set spef [file rootname $::env(VIEW_LIB)].spef
  write_spef $spef.nominal
  set nominal [open $spef.nominal]
  set scaled [open $spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "$spef.nominal has $units capacitance units, expected one"
  }
  file delete $spef.nominal
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(VIEW_LIB)
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join [file dirname $::env(VIEW_LIB)] $::env(DESIGN_NAME).lef]
}
