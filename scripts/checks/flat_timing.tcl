# Flat timing of the top with its four partitions, one mode and one corner a session

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

# Liberty of the corner, then both levels linked flat
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_QUAD_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(CHECK_TOP)]} {
  error "the top does not link: a cell is in no Liberty file"
}

# Every partition instance must be the linked partition netlist, not a view
set partitions [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
set names [lsort [lmap cell $partitions {get_full_name $cell}]]
if {$names ne [lsort $::env(CHECK_INSTANCES)]} {
  error "partition instances are '$names', expected '$::env(CHECK_INSTANCES)'"
}
set inner [llength [get_cells -quiet [lindex $::env(CHECK_INSTANCES) 0]/*]]
if {$inner == 0} {
  error "[lindex $::env(CHECK_INSTANCES) 0] holds no cells"
}
puts $summary "cells [llength [get_cells -hierarchical *]]"

# Parasitics of each level
# They are read once, before the SDC measures the tree. A second read gave the same slack in
# the router's timer but doubled every wire load in OpenSTA.
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $::env(CHECK_INSTANCES) {
  read_spef -path $instance $::env(CHECK_QUAD_SPEF)
}

# Constraints of the mode, on a built tree
# The SDC measures the mean clock arrival for its port budgets, and tells the slow corner
# from the corner's name, as in the sign-off sessions.
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
read_sdc $::env(CHECK_SDC)
set named [open $out_dir/sdc.txt w]
puts $named [file normalize $::env(CHECK_SDC)]
close $named
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts $summary "propagated $::clock_tree_built"

# Nets without parasitics
# Tie cells drive constants and a driver without loads has no delay to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report: $annotation"
}
set missing {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pin]
    set net [get_nets -quiet [get_full_name $found]]
  } else {
    if {[string match "*tie*" [get_property [get_cells -of_objects $found] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $found]
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $pin
}
puts $summary "unannotated_nets [llength $missing]"
set listing [open $out_dir/unannotated.txt w]
puts $listing [join $missing \n]
close $listing

# Slack and the worst paths
foreach {side check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    error "no $check slack: $text"
  }
  with_output_to_variable text [list report_tns -$side -digits 4]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
    error "no $check total negative slack: $text"
  }
  puts $summary "${check}_wns [expr {min(0.0, $worst)}]"
  puts $summary "${check}_worst $worst"
  puts $summary "${check}_tns $total"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $out_dir/$check.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $out_dir/${check}_violations.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Clock arrival at every flop and SRAM clock pin, rising edge, early and late
set sinks [open $out_dir/clock_pins.tsv w]
puts $sinks "pin\tcell\tclock\tearly_ns\tlate_ns"
set pins [all_registers -edge_triggered -clock_pins]
foreach pin_name $::env(CHECK_MACRO_CLOCK_PINS) {
  foreach pin [get_pins -quiet -hierarchical */$pin_name] {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
}
foreach pin $pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $::env(CHECK_CLOCK_GATES) $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts $sinks "[get_full_name $pin]\t$master\tnone\t-\t-"
  }
  foreach clock $clocks {
    puts $sinks "[get_full_name $pin]\t$master\t[get_full_name $clock]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
}
close $sinks
report_clock_latency -digits 4 > $out_dir/clock_latency.rpt

# Worst slack through each port, clocks aside and constants marked
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [open $out_dir/ports.tsv w]
puts $ports "port\tdirection\tsetup_ns\thold_ns"
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set row [list [get_full_name $port] [get_property $port direction]]
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend row constant constant
    puts $ports [join $row \t]
    continue
  }
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend row [expr {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6 ? "none" : $slack}]
  }
  puts $ports [join $row \t]
}
close $ports

puts $summary "complete 1"
close $summary
