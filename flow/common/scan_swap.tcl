# Scan twins for every flop

# OpenROAD's scan_replace crashes on this kit once the power grid exists, and
# the database will not swap masters whose pins differ. So each flop is
# rebuilt on its scan twin here, at the end of the floorplan.
set twins [dict create {*}$::env(SCAN_TWINS)]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  set inst_name [$inst getName]
  set pin_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pin_nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops on their scan twins"

# Clock gates
# Synthesis ties the test enable of the gates it infers low, through buffers
# behind a tie cell. Every gate must open during shift, so each one takes
# scan_en, and the ties and buffers left without loads are removed.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc remove_unloaded {net} {
  if {[net_loads $net] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set removed 0
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [net_loads [$iterm getNet]] > 0} {
        return $removed
      }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach input $inputs {
      incr removed [remove_unloaded $input]
    }
  }
  odb::dbNet_destroy $net
  return $removed
}

set gates 0
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_CLOCK_GATE)} {
    continue
  }
  set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  set old_net [$enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  if {$old_net ne "NULL" && [lsearch -exact $released [$old_net getName]] < 0} {
    lappend released [$old_net getName]
  }
  incr gates
}
set removed 0
foreach name $released {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_unloaded $net]
  }
}
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_CLOCK_GATE)
      && [[$inst findITerm $::env(SCAN_ENABLE_PIN)] getNet] ne $scan_enable} {
    incr tied
  }
}
if {$tied > 0} {
  error "$tied clock gates are not on scan_en"
}
puts "Scan swap: $gates clock gates moved to scan_en, $removed tie cells and buffers removed"
