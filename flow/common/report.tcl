# Stage figures: setup at the slow corner, hold at the fast one, area and counts

proc stage_report {name {extra {}}} {
  upvar #0 block block dbu dbu stage_dir stage_dir
  set core [$block getCoreArea]
  set cell_area 0
  set macro_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "FILLER_*" [$inst getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macro_area $area
    } else {
      incr cell_area $area
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set lines {}
  lappend lines [format "cells         %d" $cells]
  lappend lines [format "cell area     %.0f um2" [expr {$cell_area / double($dbu * $dbu)}]]
  lappend lines [format "utilization   %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "setup WNS     %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "setup TNS     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold WNS      %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "hold TNS      %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach {label value} $extra {
    lappend lines [format "%-13s %s" $label $value]
  }
  set file [open $stage_dir/$name.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
