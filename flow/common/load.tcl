# Libraries, design and constraints of one stage

set_thread_count $::env(THREADS)

# A views run loads one corner, and the stages from the clock tree on time
# setup at the slow corner and hold at the fast one together.
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners $::env(CORNER)
} elseif {[info exists ::env(STAGE_CORNERS)]} {
  set corners $::env(STAGE_CORNERS)
} else {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $lib
  }
}

if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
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

# Options that only some runs set
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}
