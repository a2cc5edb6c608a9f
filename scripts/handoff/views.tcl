# edu_top timing view of one mode at one corner, and its abstract

set_thread_count 1

# The layout from the flow's database, or from a DEF where a stage writes none
if {[info exists ::env(HANDOFF_DEF)]} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_def $::env(HANDOFF_DEF)
} else {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)
}
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
