# Connectivity and wiring queries of the ECO 2 stages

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

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"}]
}

proc is_buffer {inst} {
  return [string match $::env(BUFFER_PATTERN) [[$inst getMaster] getName]]
}

# A register of the netlist by its RTL name: synthesis appends the flop kind
# after a dollar sign, and the database escapes bus brackets
proc register {name} {
  set prefix [string map {[ \\[ ] \\]} $name]\$
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [is_flop $inst]} {
      return $inst
    }
  }
  error "ECO: register $name is not in the release database"
}

proc register_output {name} {
  return [[[register $name] findITerm Q] getNet]
}

# The net and every net below it through buffers
proc signal_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

# The first net above through buffers that a buffer does not drive
proc signal_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Registers that a net's logic cone reads
proc register_support {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
      lappend found $name
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Gates of a net's logic cone, down to the registers, at most depth levels
proc cone_gates {net depth} {
  set gates {}
  set level [list $net]
  for {set d 0} {$d < $depth} {incr d} {
    set next {}
    foreach net $level {
      set driver [driver_of $net]
      if {$driver eq "" || [is_flop [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      lappend gates $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $gates
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Wiring on held layers: segments on those metals, and vias whose cut is one
# of them, which every via up from Metal4 is
proc held_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set held_metals {}
  foreach name $::env(ECO2_HELD_LAYERS) {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      lappend held_metals $name
    }
  }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
      set name [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
      set name $layer
    }
    if {$layer in $held_metals} {
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_spot {spots} {
  set sx 0
  set sy 0
  foreach spot $spots {
    set sx [expr {$sx + [lindex $spot 0]}]
    set sy [expr {$sy + [lindex $spot 1]}]
  }
  return [list [expr {$sx / [llength $spots]}] [expr {$sy / [llength $spots]}]]
}

proc pin_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc inst_spot {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
