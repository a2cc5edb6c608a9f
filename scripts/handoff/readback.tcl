# Hand-off timing of one level, mode and corner

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -digits 4 -format end
report_checks -path_delay min -digits 4 -format end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "slack setup %.4f hold %.4f" $setup $hold]
