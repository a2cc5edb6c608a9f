# edu_top final database, netlist and timing

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
set_propagated_clock [all_clocks]

set final_dir $::env(BUILD)/$::env(FLOW_LEVEL)/final
file mkdir $final_dir

# The DEF goes out before extraction, which drops the router's patches
write_db $final_dir/$::env(DESIGN_NAME).odb
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$::env(DESIGN_NAME).v
set lefs [open $final_dir/lefs.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $lefs

# Extracted timing at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
add_shift_mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew > $stage_dir/skew.rpt
arrival_report $stage_dir/arrival.rpt
stage_summary finish

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $stage_dir/finish.rpt a]
foreach channel [list stdout $report] {
  puts $channel [format "die           %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] \
    [expr {[um [$die dx]] * [um [$die dy]]}]]
  puts $channel [format "core          %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
}
close $report
