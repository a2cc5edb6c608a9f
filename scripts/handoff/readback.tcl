# Hand-off timing of one level, mode and corner

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(HANDOFF_SDC)

# A timing view must come from the session of its own mode and corner, whose name its library takes
if {[info exists ::env(HANDOFF_VIEW_LIBRARY)]} {
  set libraries [lsort -unique [lmap cell [get_lib_cells -quiet */$::env(HANDOFF_VIEW_CELL)] {
    get_name [get_property $cell library]
  }]]
  if {$libraries ne [list $::env(HANDOFF_VIEW_LIBRARY)]} {
    puts "FAIL $::env(HANDOFF_VIEW_CELL) comes from library '$libraries', expected '$::env(HANDOFF_VIEW_LIBRARY)'"
    exit 1
  }
}

report_checks -path_delay max -digits 4 -format end
report_checks -path_delay min -digits 4 -format end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "slack setup %.4f hold %.4f" $setup $hold]

# Worst slack through each port, clocks aside and constants marked
if {[info exists ::env(HANDOFF_PORTS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table [open $::env(HANDOFF_PORTS) w]
  puts $table "port\tdirection\tsetup_ns\thold_ns"
  set listed 0
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set row [list [get_full_name $port] [get_property $port direction]]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      lappend row constant constant
      puts $table [join $row \t]
      incr listed
      continue
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend row [expr {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6 ? "none" : $slack}]
    }
    puts $table [join $row \t]
    incr listed
  }
  close $table
  puts "ports $listed"
}
