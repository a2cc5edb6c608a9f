# SRAM clock leaves

# Each SRAM's two clock pins and its 32 read-data flops are 34 loads, against
# the kit's fanout of 8. They hang on sibling leaves of one parent buffer,
# built here by hand and kept from the tree builder, so that the read path
# sees only the skew between leaves of one parent. The two SRAM pins get a
# leaf of their own next to the parent, with a smaller buffer that matches
# the delay of the longer flop leaves.
set leaf_size $::env(SRAM_LEAF_SIZE)
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set sram_report {}
set flop_leaves {}
set read_clocks {}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set count [llength $places]
  return [list [expr {$x / $count / double($::dbu)}] [expr {$y / $count / double($::dbu)}]]
}

proc add_clock_buffer {master_name name places input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  lassign [centre $places] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $output setSigType CLOCK
  return $inst
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set macro_sinks {}
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "$name/$pin is not on $::env(CLOCK_PORT)"
    }
    lappend macro_sinks $iterm
  }

  # Read-data flops, each straight behind one read-data pin
  set sinks {}
  set flops 0
  foreach iterm [$inst getITerms] {
    if {![string match "$::env(SRAM_READ_PIN)*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
      error "$name/[[$iterm getMTerm] getName] does not drive a single flop"
    }
    set clock_pin [[$load getInst] findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
      error "read-data flop [[$load getInst] getName] is not on $::env(CLOCK_PORT)"
    }
    lappend sinks $clock_pin
    incr flops
  }
  if {$flops != $::env(SRAM_READ_BITS)} {
    error "$name has $flops read-data flops, not $::env(SRAM_READ_BITS)"
  }

  # Flop leaves along the pin edge
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [pin_place $iterm] 0] $iterm]
  }
  set sinks {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sinks [lindex $item 1]
  }
  set leaves [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
  set places [lmap iterm $sinks {pin_place $iterm}]
  set macro_places [lmap iterm $macro_sinks {pin_place $iterm}]

  set bank [string map {\\ "" [ "" ] "" . _} [lindex [split $name .] 0]]
  set trunk [odb::dbNet_create $block ${bank}_clock_trunk]
  set parent [add_clock_buffer $::env(SRAM_PARENT_BUFFER) ${bank}_clock_parent [concat $places $macro_places] \
    $clock_net $trunk]
  set counts {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set first [expr {$leaf * [llength $sinks] / $leaves}]
    set last [expr {($leaf + 1) * [llength $sinks] / $leaves - 1}]
    set leaf_net [odb::dbNet_create $block ${bank}_clock_leaf_net_$leaf]
    lappend flop_leaves [add_clock_buffer $::env(SRAM_LEAF_BUFFER) ${bank}_clock_leaf_$leaf \
      [lrange $places $first $last] $trunk $leaf_net]
    foreach iterm [lrange $sinks $first $last] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend counts [expr {$last - $first + 1}]
  }

  # SRAM leaf
  set leaf_net [odb::dbNet_create $block ${bank}_clock_leaf_net_macro]
  add_clock_buffer $::env(SRAM_PIN_LEAF_BUFFER) ${bank}_clock_leaf_macro $macro_places $trunk $leaf_net
  foreach iterm $macro_sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend sram_report "$name  [llength $sinks] flops on $leaves leaves ([join $counts {, }]),\
    [llength $macro_sinks] SRAM clock pins on one"
  lappend read_clocks $name/$::env(SRAM_READ_CLOCK) [lmap iterm $sinks {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# Read-path clock offset
# The read-data flops are clocked about SRAM_READ_OFFSET later than their SRAM
# at the slow corner, so that the read closes at 135 MHz. Each flop leaf gets a
# chain of SRAM_READ_DELAY_CELL ahead of its buffer, with as many cells as bring
# the mean offset nearest the plan, read on placement parasitics before the tree.
proc read_offset {read_clocks} {
  estimate_parasitics -placement
  # The late arrival is the slow corner's
  set total 0.0
  set count 0
  foreach {sram_pin flop_pins} $read_clocks {
    set sram [get_property [get_pins $sram_pin] arrival_max_rise]
    foreach flop_pin $flop_pins {
      set total [expr {$total + [get_property [get_pins $flop_pin] arrival_max_rise] - $sram}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc add_delay_stage {leaves stage} {
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set driver [$input getNet]
    set name [string map {_clock_leaf_ _clock_delay_} [$leaf getName]]_$stage
    set net [odb::dbNet_create $::block ${name}_net]
    set location [$leaf getLocation]
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SRAM_READ_DELAY_CELL)] $name]
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $driver
    [$delay findITerm X] connect $net
    $net setSigType CLOCK
    $input connect $net
  }
}

if {[info exists ::env(SRAM_READ_OFFSET)] && $::env(SRAM_READ_OFFSET) ne ""} {
  set_propagated_clock [all_clocks]
  set plan $::env(SRAM_READ_OFFSET)
  set before [read_offset $read_clocks]
  add_delay_stage $flop_leaves 0
  set offset [read_offset $read_clocks]
  set step [expr {$offset - $before}]
  if {$step <= 0} {
    error "$::env(SRAM_READ_DELAY_CELL) adds no delay to the flop leaves"
  }
  set stages [expr {max(1, round(($plan - $before) / $step))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    add_delay_stage $flop_leaves $stage
  }
  set offset [read_offset $read_clocks]
  lappend sram_report [format "read offset %.3f ns at the slow corner, planned %.3f ns: %d x %s ahead of each flop leaf" \
    $offset $plan $stages $::env(SRAM_READ_DELAY_CELL)]
  unset_propagated_clock [all_clocks]
}

# The tree builder and repairs leave these buffers and nets as they are
foreach inst [$block getInsts] {
  if {[string match "*_clock_parent*" [$inst getName]] || [string match "*_clock_leaf_*" [$inst getName]]
      || [string match "*_clock_delay_*" [$inst getName]]} {
    set_dont_touch [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [[$iterm getNet] getName]
      }
    }
  }
}
puts [join $sram_report \n]
