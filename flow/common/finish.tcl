# Final database, DEF and netlist

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set final_dir [file dirname $::env(FINAL_DEF)]
file mkdir $final_dir
write_db $stage_dir/6_finish.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL_NETLIST)
set lefs [open $final_dir/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $lefs

# Sign-off's view of timing: functional constraints, extracted wires
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_clock_skew -digits 3 > $stage_dir/skew.rpt
stage_report 6_finish [list "fill cells" $fill]
