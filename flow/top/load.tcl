# edu_top stage set-up: both corners, database, constraints and wire values

# Hold is repaired at the fast corner and setup at the slow one in the same
# session, so both corners are loaded here, each as a scene of its own with
# the partition view of that corner.
set_thread_count $::env(THREADS)
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(INPUT_DB)
set_mode func
foreach corner {slow fast} {
  define_scene $corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set stage_dir $::env(BUILD)/$::env(FLOW_LEVEL)/$::env(STAGE)
file mkdir $stage_dir

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/sdc_strict.tcl
source $::env(SET_RC_TCL)

# Wire values by corner
# Sign-off extracts the slow corner with maximum and the fast one with
# minimum RC, about 11% off nominal. Estimates here follow, or output paths
# across the channels come out short of hold at the fast corner and of
# setup at the slow one.
namespace eval ::corner_rc {
  variable scale 1.0
  variable scene ""
  proc scaled {command arguments} {
    variable scale
    variable scene
    set out {}
    foreach {option} $arguments {
      if {[info exists pending]} {
        lappend out [expr {$option * $scale}]
        unset pending
        continue
      }
      lappend out $option
      if {$option in {-resistance -capacitance}} {
        set pending 1
      }
    }
    ::$command {*}$out -corner $scene
  }
  proc set_layer_rc {args} {
    scaled set_layer_rc $args
  }
  proc set_wire_rc {args} {
    scaled set_wire_rc $args
  }
}
proc corner_wire_values {scene scale} {
  set ::corner_rc::scene $scene
  set ::corner_rc::scale $scale
  namespace eval ::corner_rc [list source $::env(SET_RC_TCL)]
}
corner_wire_values slow [expr {1.0 + $::env(RC_SPREAD)}]
corner_wire_values fast [expr {1.0 - $::env(RC_SPREAD)}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Scan shift joins for hold repair only. Its setup misses from the ports
# across the clocks belong to its constraints, and setup repair would chase
# them.
proc add_shift_mode {} {
  set func_sdc $::env(SDC_FILE)
  set_mode shift
  set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
  source $::env(FLOW_DIR)/common/sdc_strict.tcl
  set ::env(SDC_FILE) $func_sdc
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  corner_wire_values shift_slow [expr {1.0 + $::env(RC_SPREAD)}]
  corner_wire_values shift_fast [expr {1.0 - $::env(RC_SPREAD)}]
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Nearest spot inside the core for a cell that serves a pin
proc core_spot {x y} {
  set core [$::block getCoreArea]
  set inset [expr {round(2.0 * $::dbu)}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  return [list [um $x] [um $y]]
}

# Mean arrival at the top's own registers, slow corner
proc mean_arrival {clock} {
  return [mean_clock_arrival $clock slow]
}

# Estimates read the tree about 0.3 ns slower than extraction, so the root
# delay aims that much above the planned arrival until the wires are routed
proc estimated_arrival_target {} {
  return [expr {$::env(PLANNED_ARRIVAL) + $::env(ARRIVAL_ESTIMATE_OFFSET)}]
}

# Delay cells at a clock's root until its registers reach the target
# Each step takes the largest cell that does not overshoot the target by
# more than the margin, so that the lag the constraints derive stays near
# the planned one.
proc delay_root {clock target} {
  set pin [$::block findBTerm $clock]
  set box [$pin getBBox]
  set count 0
  set cells $::env(ROOT_DELAY_CELLS)
  while {[mean_arrival $clock] < $target - $::env(ROOT_DELAY_MARGIN) && [llength $cells] > 0 && $count < 16} {
    set delay [insert_buffer -net [[$pin getNet] getName] -buffer_cell [lindex $cells 0] \
      -location [core_spot [$box xMin] [$box yMin]] \
      -buffer_name ${clock}_delay_ -net_name ${clock}_delayed_]
    detailed_placement
    estimate_parasitics -placement
    if {[mean_arrival $clock] > $target + $::env(ROOT_DELAY_MARGIN)} {
      remove_buffers [get_cells $delay]
      estimate_parasitics -placement
      set cells [lrange $cells 1 end]
      continue
    }
    incr count
  }
  puts [format "%s root: %d delay cells added, mean arrival %.3f ns" $clock $count [mean_arrival $clock]]
}

# Hold repair in both modes
# The constraints give outputs a hold requirement of the neighbour's lag,
# 5.1 ns less the slow corner's mean arrival in this session, where sign-off
# takes the planned 4.0 ns at the fast corner. Where the estimated tree
# comes out later than its target, the margin grows by the difference.
# A level can leave the lag out, where it would pad every register for the
# outputs' sake, and let the repairs on extracted wires settle the outputs.
proc repair_hold {} {
  add_shift_mode
  set lag_margin [expr {max(0.0, [mean_arrival core_clk] - [estimated_arrival_target])}]
  if {[info exists ::env(HOLD_MARGIN_FOLLOWS_LAG)] && !$::env(HOLD_MARGIN_FOLLOWS_LAG)} {
    set lag_margin 0.0
  }
  puts [format "Hold margin %.3f ns, of which %.3f ns for the lag" \
    [expr {$::env(HOLD_SLACK_MARGIN) + $lag_margin}] $lag_margin]
  repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $lag_margin}] \
    {*}[env_list REPAIR_TIMING_TOOL_ARGS]
}

# Options that only some runs set
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc arrival_report {file} {
  set report [open $file w]
  foreach clock {core_clk axil_clk} {
    foreach corner {slow fast} {
      puts $report [format "%-9s %-5s mean arrival %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
  puts [exec cat $file]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Slack and area figures of a stage, to the log and a report
proc stage_summary {name} {
  set cell_area 0
  set instances 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr instances
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  set report [open $::stage_dir/$name.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "instances     %d" $instances]
    puts $channel [format "cell area     %.0f um2" [expr {$cell_area / double($::dbu * $::dbu)}]]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      puts $channel [format "setup %-5s   %.3f ns  TNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
      puts $channel [format "hold  %-5s   %.3f ns  TNS %.3f ns" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
  }
  close $report
}
