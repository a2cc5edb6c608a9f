# ECO 1 on the routed release top: the STATUS error flag
#
# STATUS bit 6 is set in any core cycle in which EVENTS_DROPPED, UPDATES_LATE,
# SATURATED or OVERRUNS counts up, and cleared by a STATUS write with bit 6
# high; a set wins over a clear. Every input of that logic is already a
# register or a gate of the routed top, so the change is a new scan flop, a
# handful of gates and one more term in front of read_hold[6]. New cells go
# into sites that filler cells held, and no placed cell moves.

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/overflow.tcl
set_propagated_clock [all_clocks]

set report_file $stage_dir/change.rpt
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Connectivity helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]]
}

proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: register $name is not in the release database"
  }
  return [[$inst findITerm Q] getNet]
}

# Every net that carries a signal: its own net and all nets below it through
# buffers, clock trees aside
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_copies {net {patterns {}}} {
  if {$patterns eq ""} {
    set patterns [list $::env(BUFFER_PATTERN)]
  }
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [matches_any $master $patterns]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

proc net_spot {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  } else {
    lassign [$driver getAvgXY] found x y
  }
  return [list $x $y]
}

# The copy of a signal nearest a spot that can take one more load
proc tap {net x y} {
  set best ""
  set best_distance 0
  foreach copy [signal_copies $net] {
    if {[load_count $copy] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    lassign [net_spot $copy] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no copy of [$net getName] can take another load"
  }
  return $best
}

# The patched netlist names the new register
set flop_name $::env(ECO_FLOP_NAME)
set patched [read [set channel [open $::env(ECO_NETLIST)]]]
close $channel
if {[string first " \\$flop_name " $patched] < 0} {
  error "ECO: the patched netlist has no register $flop_name"
}
unset patched

# Sources of the new logic, all in the release database
set source_nets [dict create]
dict set source_nets overrun [register_output {u_tracker.overrun$_DFF_PP0_}]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set source_nets late$bit [register_output "u_registers.late_sum\[$bit\]\$_DFF_PP0_"]
  dict set source_nets saturate$bit [register_output "u_registers.saturate_sum\[$bit\]\$_DFF_PP0_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set source_nets state$bit [register_output "u_registers.state\[$bit\]\$_DFFE_PP0P_"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set source_nets word$bit [register_output "u_registers.word\[$bit\]\$_DFFE_PP0P_"]
}
dict set source_nets access_write [register_output {u_registers.access_write$_DFFE_PP0P_}]
dict set source_nets data6 [register_output {u_registers.data[6]$_DFFE_PP0P_}]

# A dropped event is the AND of the tracker's valid and drop flags, which the
# EVENTS_DROPPED counter already forms
set valid_copies [signal_copies [register_output {u_ingress.track_valid$_DFFE_PP0P_}]]
set dropped ""
foreach drop_copy [signal_copies [register_output {u_ingress.track_drop$_DFFE_PP0P_}]] {
  foreach iterm [$drop_copy getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni {sg13g2_and2_1 sg13g2_and2_2}} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] in $valid_copies} {
        set dropped [[$inst findITerm X] getNet]
      }
    }
  }
}
if {$dropped eq ""} {
  error "ECO: no gate forms valid AND drop"
}
dict set source_nets dropped $dropped
note "event_dropped is net [$dropped getName]"

# The read result's bit 6 and its flop
set hold_flop [$block findInst {u_registers.read_hold[6]$_DFFE_PP_}]
set hold_data [[$hold_flop findITerm D] getNet]

# Logic of the change: name, cell, pins. A pin is a source signal, the old
# read_hold[6] input (hold_data), the flag itself (flag) or a new net (n_*).
set gates {
  eco1_late     sg13g2_or4_1    {A late0 B late1 C late2 D late3 X n_late}
  eco1_saturate sg13g2_or4_1    {A saturate0 B saturate1 C saturate2 D saturate3 X n_saturate}
  eco1_rest     sg13g2_or4_1    {A late4 B saturate4 C dropped D overrun X n_rest}
  eco1_count    sg13g2_or3_1    {A n_late B n_saturate C n_rest X n_count}
  eco1_high     sg13g2_nor4_1   {A state1 B state2 C word9 D word8 Y n_high}
  eco1_middle   sg13g2_nor4_1   {A word7 B word6 C word5 D word4 Y n_middle}
  eco1_low      sg13g2_nor3_1   {A word3 B word2 C word0 Y n_low}
  eco1_write    sg13g2_and4_1   {A state0 B access_write C word1 D data6 X n_write}
  eco1_keep     sg13g2_nand4_1  {A n_high B n_middle C n_low D n_write Y n_keep}
  eco1_next     sg13g2_a21o_1   {A1 flag A2 n_keep B1 n_count X n_next}
  eco1_access   sg13g2_nor2b_1  {A access_write B_N state0 Y n_access}
  eco1_select   sg13g2_and3_1   {A n_access B word1 C flag X n_select}
  eco1_read     sg13g2_and4_1   {A n_high B n_middle C n_low D n_select X n_read}
  eco1_result   sg13g2_or2_1    {A hold_data B n_read X n_result}
}

# Placement spots
# Each new cell aims at the mean of the pins it joins, taken in order, so a
# gate lands between its sources and its loads.
set flop_spot [list 0 0]
set register_file_spots {}
foreach name {{u_registers.core_reset_flag$_DFFE_PP1P_} {u_registers.state[0]$_DFFE_PP0P_} {u_registers.word[1]$_DFFE_PP0P_}} {
  lappend register_file_spots [[$block findInst $name] getLocation]
}

# Free sites
# Fill cells are collected by row, and a new cell takes a run of adjacent
# fill cells at least as wide as itself; what is left of the run is filled
# again after placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set removed_fill {}

proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost 0
  dict for {row_y cells} $::fill_rows {
    if {abs($row_y - $y) > 40 * $::dbu} {
      continue
    }
    set count [llength $cells]
    for {set start 0} {$start < $count} {incr start} {
      set run_x [lindex $cells $start 0]
      set end_x $run_x
      set last $start
      while {$last < $count && [lindex $cells $last 0] == $end_x && $end_x - $run_x < $width} {
        set end_x [expr {$end_x + [lindex $cells $last 1]}]
        incr last
      }
      if {$end_x - $run_x < $width} {
        continue
      }
      # Leftover sites cost as much as a few microns of distance
      set cost [expr {abs($run_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y) +
        ($end_x - $run_x - $width) * 4}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $start $last]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites near [um $x] [um $y] for [$inst getName]"
  }
  lassign $best row_y start last
  set cells [dict get $::fill_rows $row_y]
  set orient [[lindex $cells $start 2] getOrient]
  foreach entry [lrange $cells $start [expr {$last - 1}]] {
    set fill [lindex $entry 2]
    lappend ::removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set ::fill_rows $row_y [lreplace $cells $start [expr {$last - 1}]]
  $inst setOrient $orient
  $inst setLocation [lindex $cells $start 0] $row_y
  $inst setPlacementStatus PLACED
}

proc mean_spot {spots} {
  set sx 0
  set sy 0
  foreach spot $spots {
    lassign $spot x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $spots]}] [expr {$sy / [llength $spots]}]]
}

# Incremental routing starts before the netlist changes, with the release's
# routing resources
source $::env(FLOW_DIR)/top/fastroute.tcl
global_route -start_incremental

# New flop
# Its clock, reset and scan enable come from nets of the register file that
# have room for one more load; the flop sits among the register file's
# control flops.
set flop_master [$db findMaster $::env(ECO_FLOP_CELL)]
set flop [odb::dbInst_create $block $flop_master $flop_name]
set new_cells [list $flop_name]
set flag [odb::dbNet_create $block $::env(ECO_FLAG_NET)]
[$flop findITerm Q] connect $flag
lassign [mean_spot $register_file_spots] flop_x flop_y
place_in_fill $flop $flop_x $flop_y
lassign [$flop getLocation] flop_x flop_y
note [format "flop %s at %.2f %.2f" $flop_name [um $flop_x] [um $flop_y]]

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
touch $flag

set reset_net [[[$block findInst {u_registers.core_reset_flag$_DFFE_PP1P_}] findITerm RESET_B] getNet]
set reset_tap [tap $reset_net $flop_x $flop_y]
[$flop findITerm RESET_B] connect $reset_tap
touch $reset_tap

set enable_net [[[$block findInst {u_registers.core_reset_flag$_DFFE_PP1P_}] findITerm SCE] getNet]
set enable_candidates {}
foreach net [$block getNets] {
  if {[string match $::env(ECO_SCAN_ENABLE_NETS) [$net getName]] && [load_count $net] < $::env(ECO_MAX_FANOUT)} {
    lassign [net_spot $net] x y
    lappend enable_candidates [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $net]
  }
}
set enable_tap [lindex [lsort -integer -index 0 $enable_candidates] 0 1]
[$flop findITerm SCE] connect $enable_tap
touch $enable_tap
note "reset [$reset_tap getName], scan enable [$enable_tap getName]"

# Clock leaf
# Every leaf of the core clock near the register file already has eight
# sinks, the fanout limit. The flop gets a leaf buffer of its own, driven by
# the nearest leaf's parent net, which has room.
set leaf_candidates {}
foreach net [$block getNets] {
  if {![string match $::env(ECO_CLOCK_LEAVES) [$net getName]]} {
    continue
  }
  lassign [net_spot $net] x y
  lappend leaf_candidates [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $net]
}
set leaf_net ""
foreach candidate [lsort -integer -index 0 $leaf_candidates] {
  set net [lindex $candidate 1]
  if {[load_count $net] < $::env(ECO_MAX_FANOUT)} {
    set leaf_net $net
    break
  }
  set leaf_buffer [[driver_of $net] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {[load_count $parent] < $::env(ECO_MAX_FANOUT)} {
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $::env(ECO_LEAF_BUFFER)]
    set leaf_net [odb::dbNet_create $block $::env(ECO_LEAF_NET)]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    lassign [[driver_of $parent] getAvgXY] found px py
    lassign [mean_spot [list [list $px $py] [list $flop_x $flop_y] [list $flop_x $flop_y]]] bx by
    place_in_fill $buffer $bx $by
    touch $parent
    lappend ::new_cells [$buffer getName]
    note "clock: new leaf buffer [$buffer getName] ([[$buffer getMaster] getName]) on [$parent getName], beside [$net getName]"
    break
  }
}
if {$leaf_net eq ""} {
  error "ECO: no clock leaf or parent near the flop has room"
}
[$flop findITerm CLK] connect $leaf_net
touch $leaf_net

# Gates
set nets [dict create flag $flag hold_data $hold_data]
foreach {name master pins} $gates {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $name
  set spots {}
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $nets $signal]} {
      set net [dict get $nets $signal]
    } elseif {[string match n_* $signal]} {
      set net [odb::dbNet_create $block eco1_$signal]
      dict set nets $signal $net
    } else {
      set net [tap [dict get $source_nets $signal] $flop_x $flop_y]
    }
    $iterm connect $net
    touch $net
    if {[$iterm isInputSignal] && [driver_of $net] ne "" && [driver_of $net] ne $iterm} {
      lappend spots [[driver_of $net] getAvgXY]
    }
  }
  set spots [lmap spot $spots {lrange $spot 1 2}]
  lappend spots [list $flop_x $flop_y]
  lassign [mean_spot $spots] x y
  place_in_fill $inst $x $y
}

# The flop's next state, and the new input of read_hold[6]
[$flop findITerm D] connect [dict get $nets n_next]
set result_pin [$hold_flop findITerm D]
$result_pin disconnect
$result_pin connect [dict get $nets n_result]
touch $hold_data

# Scan
# Chains pass through buffers, inverter pairs and the delay cells of hold repair.
set scan_path_cells $::env(ECO_SCAN_PATH_CELLS)
proc on_scan_path {inst} {
  return [matches_any [[$inst getMaster] getName] $::scan_path_cells]
}

# The flop joins the top's segment of a core_clk chain between two flops near
# it: the upstream flop's scan net feeds it, and it feeds the downstream flop.
# A chain's top segment ends in a partition's scan input, so the walk from
# the downstream flop must reach one before any scan output port.
proc next_in_chain {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach copy [signal_copies $net $::scan_path_cells] {
    foreach iterm [$copy getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] && [string match $::env(ECO_PARTITION_SCAN_IN) [[$iterm getMTerm] getName]]} {
        return [list block $load [[$iterm getMTerm] getName]]
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::env(SCAN_DATA_PIN) && $load ne $inst} {
        return [list flop $load]
      }
    }
    if {[llength [$copy getBTerms]] > 0} {
      return [list port [[lindex [$copy getBTerms] 0] getName]]
    }
  }
  return ""
}

proc chain_end {inst} {
  set steps 0
  while {$steps < 5000} {
    set next [next_in_chain $inst]
    if {[lindex $next 0] ne "flop"} {
      return [concat $next $steps]
    }
    set inst [lindex $next 1]
    incr steps
  }
  return ""
}

proc chain_start {inst} {
  set steps 0
  while {$steps < 5000} {
    set net [[$inst findITerm $::env(SCAN_DATA_PIN)] getNet]
    set found ""
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $steps]
    }
    set driver [driver_of $net]
    while {$driver ne "" && [on_scan_path [$driver getInst]]} {
      set up [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      foreach bterm [$up getBTerms] {
        return [list port [$bterm getName] $steps]
      }
      set driver [driver_of $up]
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm $::env(SCAN_DATA_PIN)] eq "NULL"} {
      return ""
    }
    incr steps
  }
  return ""
}

set scan_candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $::env(SCAN_DATA_PIN)] eq "NULL" || $inst eq $flop} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *core_clk* [$clock getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < 60 * $dbu} {
    lappend scan_candidates [list $distance $inst]
  }
}
set chain ""
foreach candidate [lsort -integer -index 0 $scan_candidates] {
  set downstream [lindex $candidate 1]
  set scan_net [[$downstream findITerm $::env(SCAN_DATA_PIN)] getNet]
  set upstream_pin [driver_of $scan_net]
  if {$upstream_pin eq "" || [[$upstream_pin getMTerm] getName] ne "Q"} {
    continue
  }
  set upstream [$upstream_pin getInst]
  if {![string match *core_clk* [[[$upstream findITerm CLK] getNet] getName]]} {
    continue
  }
  set end [chain_end $downstream]
  set start [chain_start $downstream]
  if {[lindex $end 0] ne "block" || [lindex $start 0] ne "port"} {
    continue
  }
  if {![regexp {\[(\d+)\]} [lindex $start 1] -> chain]} {
    continue
  }
  if {$chain > 7} {
    set chain ""
    continue
  }
  note [format "scan: chain %d from %s, between %s and %s, %d flops after it in the top segment, then %s %s" \
    $chain [lindex $start 1] [$upstream getName] [$downstream getName] [expr {[lindex $end 3] + 1}] \
    [[lindex $end 1] getName] [lindex $end 2]]
  break
}
if {$chain eq ""} {
  error "ECO: no core_clk chain segment near the flop"
}
set downstream_pin [$downstream findITerm $::env(SCAN_DATA_PIN)]
$downstream_pin disconnect
$downstream_pin connect $flag
[$flop findITerm $::env(SCAN_DATA_PIN)] connect $scan_net
touch $scan_net

# The ECO's own chain report
set chains [read [set channel [open $::env(ECO_CHAIN_REPORT_IN)]]]
close $channel
set out [open $stage_dir/scan_chains.rpt w]
foreach line [split [string trimright $chains \n] \n] {
  if {[regexp {^chain (\d+)(\s+)(\S+)(\s+)(\d+) flops(.*)$} $line -> index gap1 clock gap2 count rest] && $index == $chain} {
    set line "chain $index$gap1$clock$gap2[expr {$count + 1}] flops$rest"
  }
  puts $out $line
}
close $out

# Supplies, and what is left of each run of fill cells
global_connect
set fill_before [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]]
filler_placement $::env(FILL_CELLS) -prefix $::env(ECO_FILL_PREFIX)
global_connect
set fill_after [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]]
set refill [expr {$fill_after - $fill_before}]
check_placement -verbose

note "cells added: [llength $new_cells] logic and clock cells, $refill fill cells"
note "fill cells removed: [llength $removed_fill]"
note "removed fill: [join $removed_fill { }]"
note "nets touched: [dict size $touched]"
set out [open $stage_dir/new_cells.txt w]
puts $out [join $new_cells \n]
close $out
set out [open $stage_dir/removed_fill.txt w]
puts $out [join $removed_fill \n]
close $out
set touched_names [dict keys $touched]
set out [open $stage_dir/touched_nets.txt w]
puts $out [join $touched_names \n]
close $out

write_db $stage_dir/placed.odb

# Routing of the touched nets
foreach name $touched_names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The release database keeps the congestion markers of an earlier global
# route, which the router would write out again as this route's report. They
# go first, so that the report holds only what this route finds.
file delete $stage_dir/congestion.rpt
checked_global_route "" -end_incremental -congestion_report_file $stage_dir/congestion.rpt
clear_route_markers
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]
check_route_overflow " in detailed routing"

write_db $stage_dir/1_change.odb
close $report
