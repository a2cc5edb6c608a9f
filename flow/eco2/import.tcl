# The spliced DEF as a database of the flow

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(BUILD)/$::env(FLOW_LEVEL)/$::env(STAGE)/$::env(STAGE).odb
