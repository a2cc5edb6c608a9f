# edu_top routing

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/overflow.tcl
set_propagated_clock [all_clocks]

# Diodes at the partition edges
# The partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs, nor count its drivers. A diode goes beside
# each partition input pin and beside each of the top's gates that a
# partition output drives.
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_count 0
set diodes {}
proc add_diode {net x y} {
  set name antenna_partition_$::diode_count
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm $::env(ANTENNA_PIN)] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diodes $diode
  incr ::diode_count
}
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Just outside the halo, level with the pin
      lassign [$iterm getAvgXY] found x y
      if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - round(2 * $dbu)}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
global_connect
detailed_placement
foreach diode $diodes {
  $diode setDoNotTouch 1
}
puts "Partition diodes: $diode_count"
check_placement -verbose

# Routing resources
source $::env(FLOW_DIR)/top/fastroute.tcl

# Global route
# Any overflow left by the first route or the antenna route stops the stage
# before detailed routing. A level with ROUTE_OVERFLOW_STOP stops on any
# route's.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set text [read [set channel [open $report]]]
  close $channel
  return [regexp -all {violation type:} $text]
}

# The router writes no report when nothing is over, so an old one goes first.
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repair.rpt $stage_dir/congestion_antenna.rpt
# A level can give the router more rounds to move wires off crowded gcell
# edges (GLOBAL_ROUTE_ITERATIONS).
set route_options [list -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion]
if {[info exists ::env(GLOBAL_ROUTE_ITERATIONS)]} {
  lappend route_options -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
}
set overflow [checked_global_route "" {*}$route_options]
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route overflows by $overflow tracks, see $stage_dir/congestion.rpt"
}
estimate_parasitics -global_routing
stage_summary global_route
arrival_report $stage_dir/arrival_global_route.rpt

# Root delay again
# A shortfall on the global routes is made up by the same delay cells,
# sized on placement estimates.
set shortfall [expr {[estimated_arrival_target] - [mean_arrival core_clk]}]
if {$shortfall > $::env(ROOT_DELAY_MARGIN)} {
  global_route -start_incremental
  estimate_parasitics -placement
  delay_root core_clk [expr {[mean_arrival core_clk] + $shortfall}]
  checked_global_route " after root delay on core_clk" -end_incremental
  estimate_parasitics -global_routing
}
set shortfall [expr {[mean_arrival core_clk] - [mean_arrival axil_clk]}]
if {$shortfall > $::env(ROOT_DELAY_MARGIN)} {
  global_route -start_incremental
  estimate_parasitics -placement
  delay_root axil_clk [expr {[mean_arrival axil_clk] + $shortfall}]
  checked_global_route " after root delay on axil_clk" -end_incremental
  estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
arrival_report $stage_dir/arrival.rpt

# Repair on the global routes
# A level can aim this repair at a margin of its own (ROUTE_SETUP_SLACK_MARGIN).
set route_setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ROUTE_SETUP_SLACK_MARGIN)]} {
  set route_setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}[env_list REPAIR_DESIGN_TOOL_ARGS]
repair_timing -setup -setup_margin $route_setup_margin {*}[env_list REPAIR_TIMING_TOOL_ARGS]
repair_hold
detailed_placement
global_route -start_incremental
checked_global_route " after repair" -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
stage_summary global_route_repaired

# Antennas
clear_route_markers
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_route_overflow " in antenna repair"
detailed_placement
check_placement -verbose
global_route -start_incremental
set overflow [checked_global_route " after antenna repair" -end_incremental \
  -congestion_report_file $stage_dir/congestion_antenna.rpt]
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route overflows by $overflow tracks, see $stage_dir/congestion_antenna.rpt"
}

# Fill without decap cells, which break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Detailed route
clear_route_markers
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
check_route_overflow " in detailed routing"

# Drain outputs
# Hold repair on the estimates sized the delay cells of the drain outputs,
# and the estimates misjudge the long wires of the east channel: the output
# that came out shortest of setup had 0.3 ns of hold slack at the fast
# corner, one delay cell more than it needed. These outputs lose their hold
# cells here, which the repair names hold*, and get them back on extracted
# wires below. A path is followed back from its pin through cells with one
# input.
proc output_path_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      break
    }
    lappend cells $inst
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

set output_ports [lmap bterm [$block getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" &&
  [string match $::env(OUTPUT_HOLD_PORTS) [$bterm getName]] ? $bterm : [continue]}}]
set hold_cells {}
foreach bterm $output_ports {
  foreach inst [output_path_cells $bterm] {
    if {[string match hold* [$inst getName]]} {
      lappend hold_cells [$inst getName]
    }
  }
}
# A level can keep them (OUTPUT_HOLD_KEEP = 1) and leave their sizes to the
# repair on extracted wires and the output hold step below.
if {[info exists ::env(OUTPUT_HOLD_KEEP)] && $::env(OUTPUT_HOLD_KEEP)} {
  set hold_cells {}
}
puts "Drain outputs: [llength $hold_cells] hold cells on [llength $output_ports] outputs taken out"
if {[llength $hold_cells] > 0} {
  start_routed_incremental
  remove_buffers [get_cells $hold_cells]
  detailed_placement
  end_routed_incremental " after the drain outputs' hold cells"
  clear_route_markers
  detailed_route -verbose 0 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
  check_route_overflow " in detailed routing of the drain outputs"
}

# Repair on extracted wires
# The router's own repair on extracted wires is a hook of the tools. It
# extracts at nominal values, while sign-off reads the slow corner with 12 %
# more capacitance, so a level can have it hold slews further under the
# limit (ROUTED_MAX_SLEW).
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTED_MAX_SLEW)]} {
  set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
}
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  clear_route_markers
  source $::env(ROUTED_REPAIR_TCL)
  check_route_overflow " in repair on extracted wires"
}

# Drain output hold
# Hold cells come in steps of about 0.12 ns at the fast corner, so the
# repair leaves the drain outputs anywhere from its margin to a step above
# it. Each output is brought to its own margin by cell sizes on its path:
# a round tries every other size of one or two cells, hold cells among
# OUTPUT_HOLD_CELLS and the other buffers only in larger OUTPUT_BUFFER_CELLS,
# and keeps the change that leaves the output nearest above the margin with
# no new slew or capacitance fault. Other buffers never get smaller, because
# a long-wire buffer taken down to one drive broke the slew limit at
# sign-off while this session still read it under the limit. An output that
# cannot reach the margin gets one more hold cell at its pin.
# A delay cell's next size down takes about 0.13 ns off at the fast corner,
# so an output can stay that far above its margin, which costs about 2.6
# times as much setup at the slow corner. Where OUTPUT_HOLD_UNDERSHOOT is
# set, an output more than that above its margin, with no change that keeps
# it above, takes the change that leaves it least short, by no more than
# that, once, and the pin cell makes up the rest.
proc port_hold_slack {port} {
  return [get_property [lindex [find_timing_paths -to $port -path_delay min -scene fast] 0] slack]
}

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/extracted.spef
  read_spef $::stage_dir/extracted.spef
  source $::env(FLOW_DIR)/common/sdc_strict.tcl
  set_propagated_clock [all_clocks]
}

# Distance from the margin, any shortfall counting far more than any excess
proc hold_miss {slack} {
  set target $::env(OUTPUT_HOLD_MARGIN)
  return [expr {$slack >= $target ? $slack - $target : 1000.0 + $target - $slack}]
}

proc apply_moves {moves} {
  foreach move $moves {
    lassign $move inst master
    replace_cell [$inst getName] $master
  }
}

# Root delay on extracted wires
# Port budgets count from the mean core_clk arrival at the top's registers,
# which a level can hold to ARRIVAL_TARGET, sign-off's figure at the slow
# corner. It is read here with the slow corner's capacitance scaled by
# ARRIVAL_CAPACITANCE_SCALE, and sign-off reads it ARRIVAL_EXTRACTION_OFFSET
# later than that. The delay cells at the root came in steps of a whole cell on
# estimates, so here each is tried in every size of ROOT_DELAY_CELLS, with
# one more cell at the pin as an option, and the sizes whose shifts add up
# nearest the target are kept. The shifts are measured one cell at a time,
# and a new cell's wires are not yet routed, so each round is judged again
# once it is routed.
proc root_delay_cells {clock} {
  set cells {}
  set net [[$::block findBTerm $clock] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${clock}_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
}

# Every choice of one option from each list, as lists of {name shift}
proc root_delay_choices {option_lists} {
  if {[llength $option_lists] == 0} {
    return [list {}]
  }
  set choices {}
  foreach rest [root_delay_choices [lrange $option_lists 1 end]] {
    foreach option [lindex $option_lists 0] {
      lappend choices [concat [list $option] $rest]
    }
  }
  return $choices
}

# The slow corner's parasitics scaled as sign-off extracts them, from the
# last extraction
proc signoff_slow_parasitics {} {
  set nominal [open $::stage_dir/extracted.spef]
  set scaled [open $::stage_dir/extracted_slow.spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::env(ARRIVAL_CAPACITANCE_SCALE)}] $unit"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "$::stage_dir/extracted.spef has $units capacitance units, expected one"
  }
  read_spef -corner slow $::stage_dir/extracted_slow.spef
}

proc trim_root_delay {clock target} {
  set masters $::env(ROOT_DELAY_CELLS)
  set base [mean_arrival $clock]
  set option_lists {}
  set cells [root_delay_cells $clock]
  foreach inst $cells {
    set name [$inst getName]
    set own [[$inst getMaster] getName]
    set options {}
    foreach master $masters {
      if {$master ne $own} {
        replace_cell $name $master
      }
      lappend options [list $master [expr {[mean_arrival $clock] - $base}]]
      replace_cell $name $own
    }
    lappend option_lists $options
  }
  set pin [$::block findBTerm $clock]
  set box [$pin getBBox]
  set extra [get_full_name [insert_buffer -net [[$pin getNet] getName] -buffer_cell [lindex $masters end] \
    -location [core_spot [$box xMin] [$box yMin]] -buffer_name ${clock}_delay_ -net_name ${clock}_delayed_]]
  set options [list [list none 0.0]]
  foreach master $masters {
    replace_cell $extra $master
    lappend options [list $master [expr {[mean_arrival $clock] - $base}]]
  }
  lappend option_lists $options

  set best {}
  set best_miss 1e9
  foreach choice [root_delay_choices $option_lists] {
    set miss [expr {abs($base + [tcl::mathop::+ 0.0 {*}[lmap option $choice {lindex $option 1}]] - $target)}]
    if {$miss < $best_miss - 1e-6} {
      set best $choice
      set best_miss $miss
    }
  }
  foreach inst $cells option [lrange $best 0 end-1] {
    if {[lindex $option 0] ne [[$inst getMaster] getName]} {
      replace_cell [$inst getName] [lindex $option 0]
    }
  }
  set added [lindex $best end 0]
  if {$added eq "none"} {
    remove_buffers [get_cells $extra]
  } else {
    replace_cell $extra $added
  }
  set sizes [lmap option $best {lindex $option 0}]
  puts [format "%s root delay: %.3f ns to %.3f ns, target %.3f ns, cells %s" $clock $base [mean_arrival $clock] \
    $target [join [lsearch -all -inline -not -exact $sizes none] {, }]]
}

extracted_timing
set hold_sizes $::env(OUTPUT_HOLD_CELLS)
set buffer_sizes $::env(OUTPUT_BUFFER_CELLS)
set ports [dict create]
foreach port [get_ports $::env(OUTPUT_HOLD_PORTS)] {
  dict set ports [get_full_name $port] $port
}
set swaps 0
set inserted 0
set undershoot [expr {[info exists ::env(OUTPUT_HOLD_UNDERSHOOT)] ? $::env(OUTPUT_HOLD_UNDERSHOOT) : 0.0}]
set stepped_under 0
set slew_faults [sta::max_slew_violation_count]
set cap_faults [sta::max_capacitance_violation_count]
remove_fillers
if {[routed_incremental_on_wires] && [info exists ::env(CONSTANT_WIRE_PER_DRIVE)]} {
  source $::env(FLOW_DIR)/common/constant_trees.tcl
  set ::constant_wire_lengths [routed_wire_lengths]
}
start_routed_incremental
foreach bterm $output_ports {
  set port [dict get $ports [$bterm getName]]
  set path [output_path_cells $bterm]
  set added 0
  set stepped 0
  while {1} {
    set moves {}
    foreach inst $path {
      set master [[$inst getMaster] getName]
      if {($master in $hold_sizes && $master ni $buffer_sizes) || [string match hold* [$inst getName]]} {
        set sizes $hold_sizes
      } elseif {$master in $buffer_sizes} {
        set sizes [lrange $buffer_sizes [lsearch $buffer_sizes $master] end]
      } else {
        continue
      }
      foreach size $sizes {
        if {$size ne $master} {
          lappend moves [list $inst $size $master]
        }
      }
    }
    set trials [lmap move $moves {list $move}]
    for {set i 0} {$i < [llength $moves]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $moves]} {incr j} {
        if {[lindex $moves $i 0] ne [lindex $moves $j 0]} {
          lappend trials [list [lindex $moves $i] [lindex $moves $j]]
        }
      }
    }
    set miss_now [hold_miss [port_hold_slack $port]]
    set better {}
    set under {}
    foreach trial $trials {
      apply_moves [lmap move $trial {lrange $move 0 1}]
      set miss [hold_miss [port_hold_slack $port]]
      apply_moves [lmap move $trial {list [lindex $move 0] [lindex $move 2]}]
      if {$miss < $miss_now - 0.001} {
        lappend better [list $miss $trial]
      } elseif {$undershoot > 0.0 && $miss_now > $undershoot && $miss_now < 1000.0 && $miss >= 1000.0 && $miss - 1000.0 <= $undershoot} {
        lappend under [list [expr {$miss - 1000.0}] $trial]
      }
    }
    set stepping 0
    if {[llength $better] == 0 && [llength $under] > 0 && !$stepped && $added < 3} {
      set better $under
      set stepping 1
    }
    # Short of the margin, a change that would overshoot it by more than
    # 0.04 ns gives way to one more hold cell at the pin, up to three
    if {$miss_now >= 1000.0 && $added < 3 && ([llength $better] == 0 ||
        [lindex [lsort -real -index 0 $better] 0 0] > 0.04)} {
      set better {}
    }
    set kept 0
    foreach entry [lsort -real -index 0 $better] {
      set trial [lindex $entry 1]
      apply_moves [lmap move $trial {lrange $move 0 1}]
      if {[sta::max_slew_violation_count] <= $slew_faults && [sta::max_capacitance_violation_count] <= $cap_faults} {
        incr swaps [llength $trial]
        set kept 1
        break
      }
      apply_moves [lmap move $trial {list [lindex $move 0] [lindex $move 2]}]
    }
    if {$kept} {
      if {$stepping} {
        set stepped 1
        incr stepped_under
      }
      continue
    }
    if {$miss_now < 1000.0 || $added >= 3} {
      break
    }
    set net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set cell [insert_buffer -net [$net getName] -buffer_cell [lindex $hold_sizes 0] \
      -location [core_spot [$pin_box xMin] [$pin_box yMin]] \
      -buffer_name hold_output_$inserted -net_name hold_output_net_$inserted]
    lappend path [$block findInst [get_full_name $cell]]
    incr inserted
    incr added
  }
}
puts "Drain output hold: $swaps cells resized, $inserted added, $stepped_under outputs stepped under the margin"

# Buffers of constant nets
if {[info exists ::env(CONSTANT_WIRE_PER_DRIVE)]} {
  source $::env(FLOW_DIR)/common/constant_trees.tcl
  size_constant_trees [list $buffer_sizes $::env(CONSTANT_INVERTER_CELLS)]
}
detailed_placement
filler_placement $::env(FILL_CELLS)
global_connect
end_routed_incremental " after drain output hold"
unset -nocomplain ::constant_wire_lengths
clear_route_markers
detailed_route -verbose 0 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
check_route_overflow " in the last detailed routing"
extracted_timing

# Mean arrival on the routed wires
# A root delay change shifts every register, partition pin and port
# reference alike, so it moves no slack. Each round is routed and extracted
# before it is judged.
if {[info exists ::env(ARRIVAL_TARGET)]} {
  set arrival_target [expr {$::env(ARRIVAL_TARGET) - $::env(ARRIVAL_EXTRACTION_OFFSET)}]
  signoff_slow_parasitics
  for {set round 0} {$round < 3 && abs([mean_arrival core_clk] - $arrival_target) > $::env(ARRIVAL_TOLERANCE)} \
      {incr round} {
    remove_fillers
    global_route -start_incremental
    trim_root_delay core_clk $arrival_target
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    checked_global_route " after the root delay" -end_incremental
    clear_route_markers
    detailed_route -verbose 0 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
    check_route_overflow " in detailed routing of the root delay"
    extracted_timing
    signoff_slow_parasitics
  }
  set signoff_arrival [expr {[mean_arrival core_clk] + $::env(ARRIVAL_EXTRACTION_OFFSET)}]
  read_spef -corner slow $::stage_dir/extracted.spef
  if {abs($signoff_arrival - $::env(ARRIVAL_TARGET)) > $::env(ARRIVAL_TOLERANCE)} {
    error [format "the root delay leaves the mean core_clk arrival at %.3f ns for sign-off, %+.3f ns from its target" \
      $signoff_arrival [expr {$signoff_arrival - $::env(ARRIVAL_TARGET)}]]
  }
}

drt::check_drc -output_file $stage_dir/route_drc.rpt
set violations [route_violations $stage_dir/route_drc.rpt]
check_antennas -report_file $stage_dir/antenna.rpt
arrival_report $stage_dir/arrival.rpt
stage_summary route
set report [open $stage_dir/route.rpt a]
puts $report "router violations $violations"
if {[info exists ::env(ARRIVAL_TARGET)]} {
  puts $report [format "mean arrival  core_clk %.3f ns, about %.3f ns at sign-off for a target of %.3f ns" \
    [mean_arrival core_clk] $signoff_arrival $::env(ARRIVAL_TARGET)]
}
close $report
if {$violations > 0} {
  error "$violations router violations left, see $stage_dir/route_drc.rpt"
}

write_db $stage_dir/5_route.odb
write_def $stage_dir/5_route.def
