# One level of one kit: gatesyn tools/synth.tcl TOP OUT_DIR, with settings from tools/tools.mk

lassign $argv top out_dir
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
foreach liberty $::env(SYNTH_LIBS) {
    read_liberty $liberty
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)

# Cells
# Scan twins, hold delay cells and the gate without a test pin are kept for layout.
set_dont_use $::env(SYNTH_DONT_USE)
# The kit bars its test-enable clock gate, which is the cell we want for inferred gates.
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers and hierarchy
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# equivalence and RTL checks pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
set_keep_hierarchy -all -across

# Ties
# Flops without a reset get their reset pin tied high. Eight such pins share a buffer behind
# one tie cell, where layout would otherwise give every pin a tie cell of its own.
set_tie_cells -group 8

# Layout estimate
# We aim at 90% of the period: the estimate knows nothing of the 0.7 ns skew budget.
set_layout_estimate -figures {aim 0.9}

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/$top.stages

# Netlists
# The flat netlist feeds layout and sign-off; the hierarchical one only feeds the size table.
write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/$top.hier.v
write_register_record $out_dir/$top.registers.txt

# Reports
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_wns > $out_dir/$top.timing.txt
report_tns >> $out_dir/$top.timing.txt
report_checks -path_count 20 -format end >> $out_dir/$top.timing.txt
report_checks -path_count 5 >> $out_dir/$top.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$top.rules.txt
report_estimate > $out_dir/$top.estimate.txt
