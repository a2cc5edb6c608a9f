# Buffers and inverters of constant nets, sized for their routed wire

# Synthesis carries a constant from one tie cell to its loads through a tree
# of buffers and inverters, and the timer sees no transition on a constant
# net, so no repair sizes that tree for slew. A buf_1 of it drove 650 um of
# wire in the compact top, 1.005 ns at sign-off against 1 ns, and another
# 756 um in the low-power partition, 1.019 ns. Each cell of a constant tree
# is sized here so that it drives no more than CONSTANT_WIRE_PER_DRIVE um of
# routed wire for each unit of its drive, never smaller than it was. The
# families are lists of sizes, smallest first.
#
# Ports that every mode holds by case analysis (CONSTANT_PORTS) fan out the
# same way. The scan enable, held at 0 in the functional mode and at 1 in
# shift, reached three clock gates of the drain's skid buffer through a
# repair buffer at 1.14 ns at sign-off in the first routed speed-grade top.
proc size_constant_trees {families} {
  set nets {}
  if {[info exists ::env(CONSTANT_PORTS)]} {
    foreach name $::env(CONSTANT_PORTS) {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "constant port $name is not in the design"
      }
      lappend nets [$bterm getNet]
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set cells 0
  set upsized {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set sizes {}
        foreach family $families {
          if {$master in $family} {
            set sizes [lrange $family [lsearch $family $master] end]
          }
        }
        if {![$iterm isInputSignal] || [llength $sizes] == 0} {
          continue
        }
        incr cells
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        set out_net [$output getNet]
        if {$out_net eq "NULL"} {
          continue
        }
        lappend next $out_net
        if {[info exists ::constant_wire_lengths] && [dict exists $::constant_wire_lengths [$out_net getName]]} {
          set length [dict get $::constant_wire_lengths [$out_net getName]]
        } else {
          set wire [$out_net getWire]
          set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
        }
        foreach size $sizes {
          regexp {_(\d+)$} $size - drive
          if {$length <= $drive * $::env(CONSTANT_WIRE_PER_DRIVE)} {
            break
          }
        }
        if {$size ne $master} {
          # The scan enable's own tree is kept from repair, so its buffers
          # are freed for the resize alone
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          replace_cell [$inst getName] $size
          $inst setDoNotTouch $kept
          lappend upsized [format "%s %s to %s, %.1f um" [$inst getName] $master $size $length]
        }
      }
    }
    set nets $next
  }
  puts "Constant trees: $cells cells, [llength $upsized] upsized"
  foreach line $upsized {
    puts "  $line"
  }
  return [llength $upsized]
}

# Routed lengths of every net, taken before a session holds the routed nets
# to their wires, which leaves the database's wires out of reach until the
# session ends
proc routed_wire_lengths {} {
  set lengths {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [expr {[$wire getLength] / double($::dbu)}]
    }
  }
  return $lengths
}
