# Top ports and partition pins of one corner, timed flat or on the partition's views

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
set levels $::env(CHECK_LEVELS)
if {$levels ni {flat views}} {
  error "CHECK_LEVELS is flat or views, not '$levels'"
}
puts $summary "levels $levels"
puts $summary "corner $::env(CHECK_CORNER)"

# Liberty of the corner, then the top linked on the partition netlist or view
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$levels eq "flat"} {
  read_verilog $::env(CHECK_QUAD_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

set partitions [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
set names [lsort [lmap cell $partitions {get_full_name $cell}]]
if {$names ne [lsort $::env(CHECK_INSTANCES)]} {
  error "partition instances are '$names', expected '$::env(CHECK_INSTANCES)'"
}
set first [lindex $::env(CHECK_INSTANCES) 0]
set inner [llength [get_cells -quiet $first/*]]
if {$levels eq "flat" && $inner == 0} {
  error "$first holds no cells, so the partition netlist was not linked"
}
if {$levels eq "views" && $inner != 0} {
  error "$first holds $inner cells, so it is not timed on its view"
}

# A view must come from a run of its own corner, and its library is named after it
if {$levels eq "views"} {
  set view_libs [lsort -unique [lmap cell [get_lib_cells -quiet */$::env(CHECK_PARTITION)] {
    get_name [get_property $cell library]
  }]]
  if {$view_libs ne [list $::env(CHECK_VIEW_LIBRARY)]} {
    error "the view comes from library '$view_libs', expected '$::env(CHECK_VIEW_LIBRARY)'"
  }
  puts $summary "view_library $view_libs"
}

# Parasitics, read once before the SDC measures the tree
read_spef $::env(CHECK_TOP_SPEF)
if {$levels eq "flat"} {
  foreach instance $::env(CHECK_INSTANCES) {
    read_spef -path $instance $::env(CHECK_QUAD_SPEF)
  }
}

# Constraints as sign-off resolved them for this corner
# They name each port budget's reference pin and carry the measured insertion lag as numbers,
# so both sessions time the ports against the same register. Sign-off writes them in ns and fF,
# not in the Liberty's pF, so the loads are checked once read.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  if {$load > 1e-12} {
    error "[get_full_name $port] carries [expr {$load * 1e15}] fF, so $::env(CHECK_SDC) was read in other units than written"
  }
}

# Worst slack of the session
foreach {side check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    error "no $check slack: $text"
  }
  puts $summary "${check}_worst $worst"
}

# Every output port's worst path, clock paths expanded
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 > $out_dir/ports_$check.rpt
}

# Slack through each partition pin
# Flat, a hierarchical pin has no slack of its own, so it is read at the leaf pins on its
# inner side: the loads of an input and the driver of an output. The clock and the pins held
# constant in this mode carry no path and are left out.
set constant {core_clk scan_en test_mode quad_id*}
proc skipped {port} {
  foreach pattern $::constant {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}
set slack_file [open $out_dir/partition_pins.tsv w]
puts $slack_file "pin\tdirection\tsetup_ns\thold_ns"
set counted 0
foreach instance $::env(CHECK_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {[skipped $port]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$levels eq "views"} {
      set leaves [list $pin]
    } else {
      set wanted [expr {$direction eq "input" ? "input" : "output"}]
      set net [get_nets -quiet $instance/$port]
      if {[llength $net] == 0} {
        error "no net behind [get_full_name $pin]"
      }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[string match $instance/* [get_full_name $leaf]] && [get_property $leaf direction] eq $wanted} {
          lappend leaves $leaf
        }
      }
      if {[llength $leaves] == 0} {
        puts $slack_file "[get_full_name $pin]\t$direction\tnone\tnone"
        incr counted
        continue
      }
    }
    set row [list [get_full_name $pin] $direction]
    foreach side {max min} {
      set worst ""
      foreach leaf $leaves {
        set slack [get_property $leaf slack_$side]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "" ? "none" : $worst}]
    }
    puts $slack_file [join $row \t]
    incr counted
  }
}
close $slack_file
puts $summary "partition_pins $counted"

# The worst paths through partition pins, for the record
set boundary {}
foreach instance $::env(CHECK_INSTANCES) {
  foreach pin [get_pins $instance/*] {
    if {![skipped [get_property $pin name]]} {
      lappend boundary $pin
    }
  }
}
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 > $out_dir/partition_$check.rpt
}

puts $summary "complete 1"
close $summary
