# Libraries, design and constraints of one stage

set_thread_count $::env(THREADS)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(BUILD)/$::env(FLOW_LEVEL)/$::env(STAGE)
file mkdir $stage_dir
