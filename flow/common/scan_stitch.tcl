# Scan chains stitched by location

# Each clock in SCAN_CHAINS gets its number of chains, in order. Flops are
# taken along a serpentine of horizontal bands and cut into equal chains. At
# the top, the first chains end in the partition chains that
# SCAN_PARTITION_CHAINS names, whose outputs drive the scan_out ports.
set twin_masters [dict values [dict create {*}$::env(SCAN_TWINS)]]
set band_height [expr {round($::env(SCAN_BAND) * $dbu)}]
set db [ord::get_db]
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set partition_chains $::env(SCAN_PARTITION_CHAINS)
}

proc clock_root {iterm} {
  # Follow a clock pin back through buffers and clock gates to its port
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set found [$driver findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc first_stage {inst} {
  return [string match $::env(SCAN_NO_END) [$inst getName]]
}
proc spares_apart {members} {
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    if {![string match $::env(SPARE_PATTERN) [$inst getName]]} {
      continue
    }
    set before [expr {$index > 0 && [first_stage [lindex $members [expr {$index - 1}]]]}]
    set after [expr {$index < $count - 1 && [first_stage [lindex $members [expr {$index + 1}]]]}]
    if {!$before && !$after} {
      continue
    }
    set rest [lreplace $members $index $index]
    set moved 0
    for {set step 1} {$step < $count && !$moved} {incr step} {
      foreach place [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {$place < 0 || $place > [llength $rest]} {
          continue
        }
        set left [expr {$place > 0 ? [lindex $rest [expr {$place - 1}]] : ""}]
        set right [expr {$place < [llength $rest] ? [lindex $rest $place] : ""}]
        if {($left eq "" || ![first_stage $left]) && ($right eq "" || ![first_stage $right])} {
          set members [linsert $rest $place $inst]
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      error "no place in its chain for spare flop [$inst getName] away from a synchronizer"
    }
  }
  return $members
}

# Flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twin_masters} {
    continue
  }
  dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
}

set chain 0
set chain_report {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set keyed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  dict unset flops_by_clock $clock

  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # A spare flop never stands next to a synchronizer's first stage, so it
    # moves along the chain to the nearest place between two other flops.
    if {[info exists ::env(SPARE_PATTERN)]} {
      set members [spares_apart $members]
    }

    # A chain must never end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_NO_END) [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm $::env(SCAN_DATA_PIN)] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
      }
      set previous [$q getNet]
    }

    # A chain of the top passes through one chain of a partition
    if {2 * $chain < [llength $partition_chains]} {
      set partition [$block findInst [lindex $partition_chains [expr {2 * $chain}]]]
      set part_chain [lindex $partition_chains [expr {2 * $chain + 1}]]
      set partition_in [$partition findITerm "scan_in\[$part_chain\]"]
      $partition_in disconnect
      $partition_in connect $previous
      set partition_out [$partition findITerm "scan_out\[$part_chain\]"]
      if {[$partition_out getNet] eq "NULL"} {
        $partition_out connect [odb::dbNet_create $block "scan_[$partition getName]_out_$part_chain"]
      }
      set previous [$partition_out getNet]
    }

    # The netlist ties the scan output off until it is stitched
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set driver [lindex $members end]
    if {2 * $chain < [llength $partition_chains]} {
      set driver $partition
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend chain_report "chain $chain  $clock  [llength $members] flops  ends on [[lindex $members end] getName]"
    incr chain
  }
}
dict for {clock flops} $flops_by_clock {
  error "[llength $flops] scan flops on clock '$clock' belong to no chain"
}

# Scan enable to every flop
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twin_masters} {
    set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
    if {[$enable getNet] ne $scan_enable} {
      $enable connect $scan_enable
    }
  }
}
global_connect

set report [open $stage_dir/scan_chains.rpt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]
