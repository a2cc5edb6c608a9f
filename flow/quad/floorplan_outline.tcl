# edu_quad floorplan on a release's outline

source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/outline.tcl
set db [ord::get_db]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Die, core, SRAMs and pins
# The tables fix the outline, so a netlist with more or fewer cells
# changes the utilization and nothing else.
outline_floorplan
set macro_names [outline_blocks srams]
if {[llength $macro_names] != 4} {
  error "edu_quad must hold four SRAMs, the outline table places [llength $macro_names]"
}

# Keep-outs
# The kit has no tap or end-cap cells, so the rows are only cut around the
# halos. The bank channels hold the read-data flops and stay open.
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

set pin_count [outline_pins]

# Utilization
# Flops count at their scan twin's area, as in the floorplan of release 2.1
# that the figure is compared with.
set twins [dict create {*}$::env(SCAN_TWINS)]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } else {
    incr cell_area $area
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set die [$block getDieArea]

# Scan
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Figures
set report [open $stage_dir/floorplan.rpt w]
puts $report "outline       $::env(OUTLINE_TABLES)"
puts $report [format "core          %.2f x %.2f um, die %.2f x %.2f um" \
  [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]
puts $report [format "cells         %.0f um2 with scan flops" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "macros        %.0f um2" [expr {$macro_area / double($dbu * $dbu)}]]
puts $report [format "utilization   %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach name [lsort -dictionary $macro_names] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-32s %s  %.2f %.2f  %.2f %.2f" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report "pins          $pin_count"
close $report
puts [exec cat $stage_dir/floorplan.rpt]

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
