# Every endpoint's worst path of one level, mode and corner, with the facts the speed analysis classifies

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
set levels $::env(CHECK_LEVELS)
if {$levels ni {partition top flat}} {
  error "CHECK_LEVELS is partition, top or flat, not '$levels'"
}
puts $summary "levels $levels"
puts $summary "corner $::env(CHECK_CORNER)"

# Liberty of the corner, then the level linked
# The top alone links each partition instance to the partition's view, which is one of the
# Liberty files; flat, the partition netlist is read as well.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$levels eq "partition"} {
  read_verilog $::env(CHECK_QUAD_NETLIST)
  set design $::env(CHECK_PARTITION)
} else {
  if {$levels eq "flat"} {
    read_verilog $::env(CHECK_QUAD_NETLIST)
  }
  read_verilog $::env(CHECK_TOP_NETLIST)
  set design $::env(CHECK_TOP)
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell is in no Liberty file"
}

if {$levels ne "partition"} {
  set partitions [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
  set names [lsort [lmap cell $partitions {get_full_name $cell}]]
  if {$names ne [lsort $::env(CHECK_INSTANCES)]} {
    error "partition instances are '$names', expected '$::env(CHECK_INSTANCES)'"
  }
  set inner [llength [get_cells -quiet [lindex $::env(CHECK_INSTANCES) 0]/*]]
  if {$levels eq "flat" && $inner == 0} {
    error "[lindex $::env(CHECK_INSTANCES) 0] holds no cells, so the partition netlist was not linked"
  }
  if {$levels eq "top" && $inner != 0} {
    error "[lindex $::env(CHECK_INSTANCES) 0] holds $inner cells, so it is not timed on its view"
  }
}
puts $summary "cells [llength [get_cells -hierarchical *]]"

# Parasitics, read once before the SDC measures the tree
if {$levels eq "partition"} {
  read_spef $::env(CHECK_QUAD_SPEF)
} else {
  read_spef $::env(CHECK_TOP_SPEF)
  if {$levels eq "flat"} {
    foreach instance $::env(CHECK_INSTANCES) {
      read_spef -path $instance $::env(CHECK_QUAD_SPEF)
    }
  }
}

# Constraints of the mode on the built tree
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts $summary "period_[get_name $clock] [get_property $clock period]"
}

# Loaded nets without parasitics
# Tie cells drive constants, and a driver without loads has nothing to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report: $annotation"
}
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set net [get_nets -quiet [get_full_name [get_ports -quiet $name]]]
  } elseif {[string match "*tie*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ni {NULL {}} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
puts $summary "unannotated_nets $missing"

# Port budgets count from a reference register near each clock's mean arrival, so a port's
# external delay is read against that register's clock arrival. An SDC of numbers was written
# from facts that name its reference, since it no longer measures the tree itself.
set facts [dict create]
if {[info exists ::env(CHECK_REFERENCE_FACTS)] && $::env(CHECK_REFERENCE_FACTS) ne ""} {
  set file [open $::env(CHECK_REFERENCE_FACTS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 12 && [lindex $line 0] eq "clock"} {
      dict set facts [lindex $line 1] [lrange $line 2 end]
    } elseif {[string trim $line] ne ""} {
      error "$::env(CHECK_REFERENCE_FACTS): unreadable line: $line"
    }
  }
  close $file
}
set reference_late [dict create]
set reference_early [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict size $facts] > 0} {
    if {![dict exists $facts $name reference]} {
      error "$::env(CHECK_REFERENCE_FACTS) names no reference register for $name"
    }
    set pin [get_pins -quiet [dict get $facts $name reference]]
    if {[llength $pin] != 1} {
      error "reference [dict get $facts $name reference] of $name is not one pin of this design"
    }
    set mean [dict get $facts $name mean]
  } else {
    set spec [at_mean_arrival $name]
    set at [lsearch -exact $spec -reference_pin]
    if {$at < 0} {
      error "no reference register for $name, so the clock tree was not measured"
    }
    set pin [lindex $spec [expr {$at + 1}]]
    set mean [mean_clock_arrival $name]
  }
  dict set reference_late $name [get_property $pin arrival_max_rise]
  dict set reference_early $name [get_property $pin arrival_min_rise]
  puts $summary "reference_$name [get_full_name $pin]"
  puts $summary "mean_arrival_$name $mean"
}

# Facts of one path: ends, role, slack, clocks and the split of the data path
set delay_masters sg13g2_dlygate*
set columns {check role path_delay start start_port start_master launch_clock end end_port end_master
  capture_clock slack arrival required launch_ns capture_ns crpr_ns margin_ns external_ns depth cell_ns wire_ns
  delay_cells delay_ns}
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "-" : [get_name $clock]}
}
proc master {pin} {
  if {[$pin is_top_level_port]} {
    return "-"
  }
  get_property [get_cells -of_objects $pin] ref_name
}
proc path_facts {check path_end} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set launch [clock_name [$path_end startpoint_clock]]
  set capture [clock_name [$path_end endpoint_clock]]
  set points [$path_end points]

  # Launch clock arrival at the start's own clock pin, which precedes it on the full path; a
  # port launches at its reference register
  set launch_ns -
  set external_ns -
  set first [[lindex $points 0] arrival]
  set path_delay [$path_end is_path_delay]
  if {[$start is_top_level_port] && $path_delay} {
    set external_ns [ns $first]
  } elseif {[$start is_top_level_port]} {
    set table [expr {$side eq "max" ? $::reference_late : $::reference_early}]
    if {[dict exists $table $launch]} {
      set launch_ns [dict get $table $launch]
      set external_ns [ns [expr {$first - [dict get $table $launch] * 1e-9}]]
    }
  } else {
    set chain [[$path_end path] pins]
    set at [lsearch -exact $chain $start]
    if {$at >= 0 && $at + 1 < [llength $chain]} {
      set clock_pin [lindex $chain [expr {$at + 1}]]
      set launch_ns [get_property $clock_pin arrival_${side}_rise]
    }
  }

  # Cell and wire delay along the data path; the launching cell's own arc counts as a cell. Delay
  # cells, which hold repair inserts, are counted apart as well.
  set depth 0
  set cell 0.0
  set wire 0.0
  set delay_cells 0
  set delay 0.0
  if {![$start is_top_level_port]} {
    # A set_max_delay that ignores clock latency starts its arrival at the clock pin
    set cell [expr {$path_delay ? $first : $first - $launch_ns * 1e-9}]
    incr depth
  }
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set cell [expr {$cell + $arrival - $previous}]
      incr depth
      if {[string match $::delay_masters [master $pin]]} {
        set delay [expr {$delay + $arrival - $previous}]
        incr delay_cells
      }
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }

  # A bound that ignores clock latency has no skew to split out
  if {$path_delay} {
    set launch_ns -
    set capture_ns -
  } else {
    set capture_ns [ns [$path_end target_clk_delay]]
    if {$launch_ns ne "-"} {
      set launch_ns [format %.4f $launch_ns]
    }
  }
  list $check [$path_end check_role] $path_delay [get_full_name $start] \
    [$start is_top_level_port] [master $start] $launch [get_full_name $end] [$end is_top_level_port] \
    [master $end] $capture [ns [$path_end slack]] [ns [$path_end data_arrival_time]] \
    [ns [$path_end data_required_time]] $launch_ns $capture_ns [ns [$path_end crpr]] \
    [ns [$path_end margin]] $external_ns $depth [ns $cell] [ns $wire] $delay_cells [ns $delay]
}
proc write_rows {file rows} {
  foreach row $rows {
    puts $file [join $row \t]
  }
}

# Worst path of every endpoint
set worst_count $::env(CHECK_WORST)
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set table [open $out_dir/endpoints_$check.tsv w]
  puts $table [join $columns \t]
  foreach path_end $ends {
    puts $table [join [path_facts $check $path_end] \t]
  }
  close $table
  puts $summary "${check}_endpoints [llength $ends]"
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    error "no $check slack: $text"
  }
  puts $summary "${check}_worst $worst"
  report_checks -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 4 > $out_dir/worst_$check.rpt
}

# Worst path from every input port and to every output port, clocks and constants aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $out_dir/ports.tsv w]
puts $table [join [concat port direction $columns] \t]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  set direction [get_property $port direction]
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set found [sta::find_timing_paths -path_delay $side $way $port -group_path_count 1 -endpoint_path_count 1]
    foreach path_end [lrange [lsort -command {apply {{a b} {
      expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
    }}} $found] 0 0] {
      puts $table [join [concat $name $direction [path_facts $check $path_end]] \t]
    }
  }
}
close $table

# SRAM read paths
# For each macro: the read through A_DOUT, the read-data flops that A_DOUT drives with the worst
# paths into any of their pins and out of them, the writes into its inputs, and the clock
# arrivals at both ends of the read. A later clock at the read-data flops spends the hold of
# every path into them, the scan path in the shift mode among them.
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_*"]
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set table [open $out_dir/sram_paths.tsv w]
puts $table [join [concat macro group $columns] \t]
set clocks [open $out_dir/sram_clocks.tsv w]
puts $clocks "macro\tpin\trole\tearly_ns\tlate_ns"
foreach macro $macros {
  set name [get_full_name $macro]
  set read_pins [get_pins -of_objects $macro -filter "direction == output"]
  set write_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![sta::is_clock $pin] && [sta::pin_case_logic_value $pin] eq "X"} {
      lappend write_pins $pin
    }
  }
  set flops {}
  foreach pin $read_pins {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[dict exists $registers [get_full_name $cell]] && [lsearch -exact $flops $cell] < 0} {
        lappend flops $cell
      }
    }
  }
  puts $summary "read_flops $name [llength $flops]"
  if {[llength $flops] == 0} {
    error "$name drives no read-data flop from its outputs"
  }
  # Paths between two read-data flops of one macro keep their slack under a common offset, so the
  # paths into and out of the flops are taken from and to other registers only
  set group_flops [dict create]
  foreach flop $flops {
    dict set group_flops [get_full_name $flop] 1
  }
  foreach {group way objects other} [list read -through $read_pins {} capture -to $flops startpoint \
      forward -from $flops endpoint write -to $write_pins {}] {
    foreach {side check} {max setup min hold} {
      set found [sta::find_timing_paths -path_delay $side $way $objects -group_path_count 100000 \
        -endpoint_path_count 4]
      set worst ""
      foreach path_end $found {
        if {$other ne ""} {
          set instance [get_full_name [get_cells -of_objects [$path_end $other]]]
          if {[dict exists $group_flops $instance]} {
            continue
          }
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq ""} {
        error "no $check path for the $group of $name"
      }
      puts $table [join [concat $name $group [path_facts $check $worst]] \t]
    }
  }
  foreach pin [get_pins -of_objects $macro -filter "name =~ *_CLK"] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    puts $clocks "$name\t[get_full_name $pin]\tmacro\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
      if {[sta::is_clock $pin]} {
        puts $clocks "$name\t[get_full_name $pin]\tread_flop\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
      }
    }
  }
}
close $table
close $clocks
puts $summary "macros [llength $macros]"

# The clock pins' own checks, among them a view's minimum period
report_check_types -min_period -min_pulse_width -verbose > $out_dir/clock_checks.rpt

puts $summary "complete 1"
close $summary
