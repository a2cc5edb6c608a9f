# ECO 2 on the routed release 2.1 top: STATUS bit 7, the overrun flag, on spare cells

set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/eco2/netlist.tcl
source $::env(FLOW_DIR)/eco2/paths.tcl
set_propagated_clock [all_clocks]

set report [open $stage_dir/change.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}
set max_fanout $::env(ECO_MAX_FANOUT)
set prefix $::env(ECO2_NET_PREFIX)

# Sources
# The status write and the word decode are taken from the gates that STATUS
# bit 6 already uses: the write term is ANDed with data[6] for the error
# flag's clear, and the word decode with the error flag for its read. Each
# found net must read exactly the registers that its function needs.
set overrun [register_output u_tracker.overrun]
set data7 [register_output {u_registers.data[7]}]
set data6_copies [signal_copies [register_output {u_registers.data[6]}]]
set error_flop [register u_registers.error_flag]
set error_flag [[$error_flop findITerm Q] getNet]
set error_next [[$error_flop findITerm D] getNet]
set read_flop [register {u_registers.read_hold[7]}]
set read_pin [$read_flop findITerm D]
set read_data [$read_pin getNet]

set next_gates [cone_gates $error_next 3]
set status_write ""
foreach gate $next_gates {
  set pins [input_pins $gate]
  if {[llength $pins] != 2} {
    continue
  }
  lassign $pins a b
  if {[$a getNet] in $data6_copies} {
    set status_write [$b getNet]
  } elseif {[$b getNet] in $data6_copies} {
    set status_write [$a getNet]
  }
}
if {$status_write eq ""} {
  error "ECO: no gate of the error flag's next state joins data\[6\]"
}

set status_word ""
foreach iterm [$error_flag getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || [is_flop $gate] || $gate in $next_gates} {
    continue
  }
  set pins [input_pins $gate]
  if {[llength $pins] == 2} {
    set status_word [[lindex [lsearch -inline -all -not $pins $iterm] 0] getNet]
    set read_gate $gate
  }
}
if {$status_word eq ""} {
  error "ECO: no gate reads the error flag into STATUS"
}

# The bit 6 read term is qualified by the local read enable where it meets
# an AND-OR gate: the partner of its pin there is that enable.
set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
set net [[$read_gate getFirstOutput] getNet]
set local_read ""
for {set depth 0} {$depth < 5 && $local_read eq ""} {incr depth} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set load [lindex $loads 0]
  set gate [$load getInst]
  set pin [[$load getMTerm] getName]
  if {[string match *a2?o* [[$gate getMaster] getName]] && [dict exists $pairs $pin]} {
    set local_read [[$gate findITerm [dict get $pairs $pin]] getNet]
  }
  set net [[$gate getFirstOutput] getNet]
}
if {$local_read eq ""} {
  error "ECO: the STATUS bit 6 read term meets no local read enable"
}

proc check_support {label net pattern count} {
  set support [register_support $net]
  set matching [lsearch -all -inline -regexp $support $pattern]
  note [format "%-13s %s reads %s" $label [$net getName] [join $support { }]]
  if {[llength $matching] != [llength $support] || [llength $support] != $count} {
    error "ECO: $label net [$net getName] does not read the registers of its function"
  }
}
check_support "status write" $status_write {^u_registers\.(state\[[0-2]\]|access_write|word\[[0-9]\])$} 14
check_support "status word" $status_word {^u_registers\.word\[[0-7]\]$} 8
check_support "local read" $local_read {^u_registers\.(state\[[0-2]\]|access_write|word\[[89]\])$} 6

# The core reset of the register file: the root of the tree that resets its
# STATUS registers
set status_registers [lmap name $::env(ECO2_STATUS_REGISTERS) {register $name}]
set core_reset [signal_root [[[lindex $status_registers 0] findITerm RESET_B] getNet]]
note "core reset    [$core_reset getName], [llength [signal_copies $core_reset]] copies"

set sources [dict create overrun $overrun data7 $data7 status_write $status_write \
  status_word $status_word local_read $local_read core_reset $core_reset read_data $read_data]

# A forced tap replaces a source by the nearest net with wiring on a given
# held layer, and goes through a spare buffer, to show the held-layer stop
set forced_signal ""
if {[info exists ::env(ECO2_FORCE_TAP)] && $::env(ECO2_FORCE_TAP) ne ""} {
  lassign $::env(ECO2_FORCE_TAP) forced_signal layer
  set spot [mean_spot [lmap inst $status_registers {inst_spot $inst}]]
  set forced ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [driver_of $net] eq "" || [load_count $net] == 0} {
      continue
    }
    if {[lsearch -index 0 [held_shapes $net] $layer] < 0} {
      continue
    }
    set far [distance [pin_spot [driver_of $net]] $spot]
    if {$forced eq "" || $far < $forced_distance} {
      set forced $net
      set forced_distance $far
    }
  }
  if {$forced eq ""} {
    error "ECO: no net has $layer wiring to force a tap onto"
  }
  dict set sources $forced_signal $forced
  note "forced: $forced_signal taps [$forced getName] through a spare buffer, a net with $layer wiring and [load_count $forced] loads"
}

# Release timing at the points that the change touches
read_spef $::env(ECO2_START_SPEF)
set touched_points [list [$read_pin getName]]
dict for {signal net} $sources {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend touched_points [$driver getName]
  }
}
touched_paths $touched_points $stage_dir/timing_before.rpt
set out [open $stage_dir/touched_points.txt w]
puts $out [join $touched_points \n]
close $out

# Gate-level design
# Cell kind and pins: a source signal, a new net (n_*), or a net of the
# design that a pin of it moves from (read_data, moved off read_hold[7]).
#   flag:   Q_N is the flag's complement, so the next state needs no
#           inverter of the flag: D = overrun | (flag & !clear)
#   read:   bit 7 = flag & status word & local read, ORed into the old D of
#           read_hold[7]; the term is 0 whenever read_hold holds its value
set gates {
  flag    sdfrbp {D n_next RESET_B core_reset Q_N n_flag_low}
  clear   and2   {A status_write B data7 X n_clear}
  next    o21ai  {A1 n_flag_low A2 n_clear B1 n_no_overrun Y n_next}
  quiet   inv    {A overrun Y n_no_overrun}
  select  nand2  {A local_read B status_word Y n_select}
  read    nor2   {A n_select B n_flag_low Y n_read}
  result  or2    {A read_data B n_read X n_result}
}

# Spare clusters
# Spares are named spare_CLUSTER_KIND_N. A spare is free while its inputs
# hang on tie cells and its outputs drive nothing but a scan chain.
set tie_masters [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
proc on_tie {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in $::tie_masters}]
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PATTERN) [$inst getName]] ||
      ![regexp {^spare_([^_]+)_(.+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    continue
  }
  if {[[$inst getMaster] getName] in $tie_masters} {
    continue
  }
  dict lappend clusters $cluster $inst
}
set cluster_domain [dict create]
dict for {cluster insts} $clusters {
  dict set cluster_domain $cluster ""
  foreach inst $insts {
    if {[is_flop $inst]} {
      dict set cluster_domain $cluster [clock_port [$inst findITerm CLK]]
    }
  }
}
set domains [dict create]
dict for {cluster domain} $cluster_domain {
  dict lappend domains $domain $cluster
}
dict for {domain names} $domains {
  note [format "%d clusters on %s: %s" [llength $names] $domain [join $names { }]]
}

proc is_free {inst} {
  if {[is_flop $inst]} {
    return [on_tie [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![on_tie [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set taken {}
proc take_spare {kind spot {domain ""}} {
  set best ""
  dict for {cluster insts} $::clusters {
    if {$domain ne "" && [dict get $::cluster_domain $cluster] ne $domain} {
      continue
    }
    foreach inst $insts {
      if {![regexp "^spare_${cluster}_${kind}_\\d+\$" [$inst getName]] || $inst in $::taken || ![is_free $inst]} {
        continue
      }
      set far [distance [inst_spot $inst] $spot]
      if {$best eq "" || $far < $best_distance} {
        set best $inst
        set best_distance $far
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free $kind spare[expr {$domain ne "" ? " on $domain" : ""}]"
  }
  lappend ::taken $best
  return $best
}

# Pin moves, each a row of the change table
# No cell is added, removed, resized or moved: only pins change nets. A used
# spare loses dont_touch for its edit alone.
set rows {}
set gained [dict create]
set lost [dict create]
set new_nets {}
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict lappend ::lost [$old getName] [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict lappend ::gained [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
  lappend ::rows [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Taps
# A source is tapped on the copy nearest the new pin that drives fewer than
# the fanout limit, a copy without held-layer wiring first. Where every copy
# is full, a spare buffer on the nearest copy takes over its loads nearest
# the buffer, so that both keep within the limit, and at least one.
set tap_lines {}
proc tap {signal iterm} {
  set root [dict get $::sources $signal]
  set copies [signal_copies $root]
  if {$signal eq $::forced_signal} {
    set copies [list $root]
  }
  set spot [pin_spot $iterm]
  set best ""
  foreach copy $copies {
    if {[load_count $copy] >= $::max_fanout || $signal eq $::forced_signal} {
      continue
    }
    set far [distance [pin_spot [driver_of $copy]] $spot]
    foreach load [$copy getITerms] {
      set far [expr {min($far, [distance [pin_spot $load] $spot])}]
    }
    set cost [list [expr {[llength [held_shapes $copy]] > 0}] $far]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $copy
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    set before [load_count $best]
    move_pin $iterm $best
    lappend ::tap_lines [list $signal [$best getName] $before [load_count $best] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return
  }

  set copy ""
  foreach candidate $copies {
    set cost [list [expr {[llength [held_shapes $candidate]] > 0}] [distance [pin_spot [driver_of $candidate]] $spot]]
    if {$copy eq "" || [lindex $cost 0] < [lindex $copy_cost 0] ||
        ([lindex $cost 0] == [lindex $copy_cost 0] && [lindex $cost 1] < [lindex $copy_cost 1])} {
      set copy $candidate
      set copy_cost $cost
    }
  }
  set buffer [take_spare buf $spot]
  set buffer_spot [inst_spot $buffer]
  set before [load_count $copy]
  set loads [lmap load [$copy getITerms] {expr {[$load isInputSignal] ?
    [list [distance [pin_spot $load] $buffer_spot] $load] : [continue]}}]
  set moving [lrange [lsort -integer -index 0 $loads] 0 [expr {max(0, $before - $::max_fanout)}]]
  set branch [odb::dbNet_create $::block $::prefix${signal}_copy]
  lappend ::new_nets $branch
  move_pin [$buffer findITerm A] $copy
  move_pin [$buffer getFirstOutput] $branch
  foreach entry $moving {
    move_pin [lindex $entry 1] $branch
  }
  move_pin $iterm $branch
  lappend ::tap_lines [list $signal [$copy getName] $before [load_count $copy] "[$buffer getName]/A"]
  lappend ::tap_lines [list $signal [$branch getName] 0 [load_count $branch] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Spares
# The flag takes the free core_clk flop nearest the STATUS registers. Each
# gate then takes the free spare of its kind nearest the mean of what it
# joins: source drivers, the gates already taken, and read_hold[7] for the
# last. A second pass takes each gate again with all its neighbours known.
set status_spot [mean_spot [lmap inst $status_registers {inst_spot $inst}]]
note [format "STATUS registers at %.1f %.1f um" [um [lindex $status_spot 0]] [um [lindex $status_spot 1]]]
set chosen [dict create]
set gate_pins [dict create]
foreach {role kind pins} $gates {
  dict set gate_pins $role $pins
}
proc gate_spot {role} {
  set spots {}
  foreach {pin signal} [dict get $::gate_pins $role] {
    if {[dict exists $::sources $signal]} {
      set driver [driver_of [dict get $::sources $signal]]
      if {$driver ne ""} {
        lappend spots [pin_spot $driver]
      }
      continue
    }
    dict for {other inst} $::chosen {
      if {$other ne $role && [lsearch -exact [dict get $::gate_pins $other] $signal] >= 0} {
        lappend spots [inst_spot $inst]
      }
    }
  }
  if {$role eq "result"} {
    lappend spots [inst_spot $::read_flop]
  }
  return [mean_spot $spots]
}
foreach pass {1 2} {
  foreach {role kind pins} $gates {
    if {$kind eq "sdfrbp"} {
      if {$pass == 1} {
        dict set chosen $role [take_spare $kind $status_spot $::env(ECO2_FLAG_CLOCK)]
      }
      continue
    }
    if {$pass == 2} {
      set taken [lsearch -all -inline -not -exact $taken [dict get $chosen $role]]
    }
    dict set chosen $role [take_spare $kind [gate_spot $role]]
  }
}
foreach {role kind pins} $gates {
  set inst [dict get $chosen $role]
  lassign [inst_spot $inst] x y
  note [format "%-7s %-22s %-18s at %.2f %.2f" $role [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# Connections
set nets [dict create]
foreach {role kind pins} $gates {
  set inst [dict get $chosen $role]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[string match n_* $signal]} {
      if {![dict exists $nets $signal]} {
        set net [odb::dbNet_create $block $prefix[string range $signal 2 end]]
        dict set nets $signal $net
        lappend new_nets $net
      }
      move_pin $iterm [dict get $nets $signal]
    } else {
      tap $signal $iterm
    }
  }
}
move_pin $read_pin [dict get $nets n_result]

# Change table
set table [open $stage_dir/change_table.tsv w]
puts $table "spare\tmaster\tpin\told_net\tnew_net"
foreach row $rows {
  puts $table [join $row \t]
}
close $table
set changed [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
note "pins moved: [llength $rows], nets changed: [llength $changed], of them new: [llength $new_nets]"

# Taps with their fanout
set out [open $stage_dir/taps.rpt w]
puts $out [format "%-13s %-36s %6s %6s  %s" signal net before after "new load"]
foreach line $tap_lines {
  puts $out [format "%-13s %-36s %6d %6d  %s" {*}$line]
}
close $out
puts [exec cat $stage_dir/taps.rpt]

# Treatment of each changed net
# A net that only gains loads keeps its wiring, and its new pins are joined
# to it by a branch. New nets, and nets that lose a load, are routed whole,
# which removes their wiring: they may hold no shape on a held layer.
set plan [open $stage_dir/route_plan.tsv w]
set held_report [open $stage_dir/held_shapes.rpt w]
set held_table [open $stage_dir/held_shapes.tsv w]
set stops {}
foreach name $changed {
  set net [$block findNet $name]
  set shapes [held_shapes $net]
  if {[dict exists $lost $name] || $net in $new_nets} {
    set treatment whole
    if {[llength $shapes] > 0} {
      lappend stops "$name ([llength $shapes] shapes, [lsort -unique [lmap shape $shapes {lindex $shape 0}]])"
    }
  } else {
    set treatment branch
  }
  puts $held_report [format "%-36s %-6s %d held-layer shapes" $name $treatment [llength $shapes]]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $held_report [format "    %-12s %.3f %.3f %.3f %.3f" $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    puts $held_table [join [concat [list $name] $shape] \t]
  }
  set new_pins {}
  if {$treatment eq "branch"} {
    set new_pins [dict get $gained $name]
  }
  puts $plan [join [concat [list $name $treatment] [concat {*}$new_pins]] \t]
}
close $plan
close $held_report
close $held_table
puts [exec cat $stage_dir/held_shapes.rpt]
if {[llength $stops] > 0} {
  error "ECO: held-layer shapes would be removed with the wiring of [join $stops {, }]"
}

# Patched database: routed-whole nets lose their wiring here, every other
# net keeps the release's
foreach name $changed {
  set net [$block findNet $name]
  if {([dict exists $lost $name] || $net in $new_nets) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $stage_dir/used_spares.txt w]
foreach {role inst} $chosen {
  puts $out "$role [$inst getName]"
}
close $out
write_def $stage_dir/1_change.def
close $report
