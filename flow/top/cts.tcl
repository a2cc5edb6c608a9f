# edu_top clock tree and timing repair

source $::env(FLOW_DIR)/top/load.tcl

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Repairs take out buffers put in by hand unless they are kept
proc keep_cell {inst} {
  if {[info commands $inst] eq ""} {
    set inst [$::block findInst [get_full_name $inst]]
  }
  $inst setDoNotTouch 1
}

proc buffer_master {inst} {
  return [string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]]
}

# Port buffers
# Placement buffered most inputs at their pins, but the event stream came
# through with only the long-wire buffers out in the channel. Every input
# whose net does not start in a single buffer at its pin gets one there.
set mouth [expr {$::env(PORT_BUFFER_REACH) * $dbu}]
set port_buffers 0
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {$name in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    lassign [pin_xy $load] x y
    if {[buffer_master [$load getInst]] && abs($x - $pin_x) + abs($y - $pin_y) < $mouth} {
      continue
    }
  }
  # A little way in, so that the edge's routing cells hold only the pins
  set die [$block getDieArea]
  set inward [expr {round($::env(PORT_BUFFER_OFFSET) * $dbu)}]
  set spot_x [expr {$pin_x <= [$die xMin] ? $pin_x + $inward : ($pin_x >= [$die xMax] ? $pin_x - $inward : $pin_x)}]
  set spot_y [expr {$pin_y <= [$die yMin] ? $pin_y + $inward : ($pin_y >= [$die yMax] ? $pin_y - $inward : $pin_y)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [core_spot $spot_x $spot_y] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  keep_cell $buffer
  lappend buffered $name
  incr port_buffers
}
puts "Port buffers: $port_buffers inputs buffered at their pins"
puts "  [lsort -dictionary $buffered]"

# Test enable of the clock gates
# Synthesis ties the test enable of the gates it infers low, and the scan
# swap moves them to scan_en. Any gate still off the scan_en net or its
# buffers is moved here, and its tie removed once nothing else hangs on it.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [buffer_master [$iterm getInst]]} {
      lappend enable_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set tied_gates 0
set clock_gates [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $::env(CLOCK_GATE_CELL)]
foreach inst [lmap gate $clock_gates {lindex $gate 0}] {
  set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  set net [$enable getNet]
  if {$net in $enable_nets} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr tied_gates
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set upstream "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
puts "Clock gates: $tied_gates test enables moved to scan_en, [llength $clock_gates] gates in all"

# Scan enable tree
# The net reached every flop through long chains of repair buffers. They are
# taken out, and a tree is built by location, every driver with 8 loads or
# fewer, from a buffer at the pin.
set sinks {}
set old_buffers {}
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_master $inst]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set out_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$out_net ne $scan_enable} {
    odb::dbNet_destroy $out_net
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set level_items [lmap iterm $sinks {concat [pin_xy $iterm] [list $iterm]}]
set level 0
set tree_buffers 0
set tree_cells {}
while {[llength $level_items] > 1} {
  set cell [expr {$level == 0 ? $::env(SCAN_ENABLE_LEAF_CELL) : $::env(SCAN_ENABLE_CELL)}]
  set next_items {}
  set index 0
  set groups [expr {[llength $level_items] > $fanout ? [split_by_place $level_items $fanout] : [list $level_items]}]
  foreach group $groups {
    # Instance and net names differ, or the netlist declares one name twice
    set buffer [odb::dbInst_create $block [$db findMaster $cell] scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    [$buffer findITerm X] connect $net
    lappend tree_cells $buffer
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    lassign [core_spot $x $y] spot_x spot_y
    $buffer setLocation [expr {round($spot_x * $dbu)}] [expr {round($spot_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next_items [list $x $y [$buffer findITerm A]]
    incr index
    incr tree_buffers
  }
  set level_items $next_items
  incr level
}
# The last buffer stands at the pin
set root [[lindex $level_items 0 2] getInst]
set pin_box [[$block findBTerm scan_en] getBBox]
lassign [core_spot [$pin_box xMin] [$pin_box yMin]] spot_x spot_y
$root setLocation [expr {round($spot_x * $dbu)}] [expr {round($spot_y * $dbu)}]
[lindex $level_items 0 2] connect $scan_enable
foreach buffer $tree_cells {
  $buffer setDoNotTouch 1
}
puts "Scan enable: [llength $sinks] pins on $tree_buffers buffers in $level levels, [llength $old_buffers] old buffers removed"

global_connect
detailed_placement
estimate_parasitics -placement

# Spare flops are ordinary sinks of the tree, which refuses a dont_touch
# sink, so they get dont_touch once it is built.
set spare_flops {}
if {[info exists ::env(SPARE_PATTERN)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PATTERN) [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend spare_flops $inst
    }
  }
}

# Clock trees
# Partition clock pins carry the latency of their views, so the tree starts
# them early and balances the top's own registers against their flops.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  {*}[env_list CTS_TOOL_ARGS]
report_cts -out_file $stage_dir/cts.rpt
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root delay
# Both neighbours and the partitions' own budgets count on the planned mean
# arrival. Where the tree comes out shorter, delay cells at the core clock's
# root make it up, and the register-port clock, whose tree is small, gets the
# same at its own root, so that both clocks see the same lag.
puts [format "Mean arrival after the tree: core_clk %.3f ns, axil_clk %.3f ns" \
  [mean_arrival core_clk] [mean_arrival axil_clk]]
delay_root core_clk [estimated_arrival_target]
delay_root axil_clk [mean_arrival core_clk]

# Port budgets follow the tree from here on
source $::env(FLOW_DIR)/common/sdc_strict.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
arrival_report $stage_dir/arrival.rpt

# Timing repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}[env_list REPAIR_DESIGN_TOOL_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[env_list REPAIR_TIMING_TOOL_ARGS]
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
stage_summary cts

write_db $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def
