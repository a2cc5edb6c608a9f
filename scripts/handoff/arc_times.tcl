# Clock-to-output arrivals of the top on the full grid of a timing view's tables

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(HANDOFF_SDC)

# The view's writer times without derates, and so do we
unset_timing_derate

# Grid: clock slews by clock, loads by port
set plan [open $::env(HANDOFF_PLAN)]
set clock_slews [dict create]
set port_loads [dict create]
set port_clocks [dict create]
set port_capacitance [dict create]
while {[gets $plan line] >= 0} {
  switch -- [lindex $line 0] {
    clock {
      dict set clock_slews [lindex $line 1] [lrange $line 2 end]
    }
    port {
      lassign $line -> port clocks capacitance
      dict set port_clocks $port $clocks
      dict set port_capacitance $port $capacitance
      dict set port_loads $port [lrange $line 4 end]
    }
  }
}
close $plan

set slew_points [tcl::mathfunc::max {*}[lmap {clock slews} $clock_slews { llength $slews }]]
set load_points [tcl::mathfunc::max {*}[lmap {port loads} $port_loads { llength $loads }]]
set times [open $::env(HANDOFF_TIMES) w]
puts $times "port\tclock\tslew\tload\trise_min\trise_max\tfall_min\tfall_max"

# A port with fewer loads than the longest list keeps its last one. Loads are timed only after
# the parasitics are read again, so that read follows every change of load.
for {set load_index 0} {$load_index < $load_points} {incr load_index} {
  dict for {port loads} $port_loads {
    set load [lindex $loads [expr {min($load_index, [llength $loads] - 1)}]]
    set_load [expr {max(0.0, $load - [dict get $port_capacitance $port])}] [get_ports $port]
  }
  read_spef $::env(HANDOFF_SPEF)

  for {set slew_index 0} {$slew_index < $slew_points} {incr slew_index} {
    dict for {clock slews} $clock_slews {
      set slew [lindex $slews [expr {min($slew_index, [llength $slews] - 1)}]]
      foreach source [get_property [get_clocks $clock] sources] {
        set_input_transition $slew [get_ports [get_full_name $source]]
      }
    }

    dict for {port loads} $port_loads {
      if {$load_index >= [llength $loads]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 6 [get_ports $port]]
      foreach clock [dict get $port_clocks $port] {
        set slews [dict get $clock_slews $clock]
        if {$slew_index >= [llength $slews]} {
          continue
        }
        set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+):(\[-0-9.\]+)"
        if {![regexp $pattern $text -> rise_min rise_max fall_min fall_max]} {
          puts "FAIL no arrival from $clock at $port"
          exit 1
        }
        puts $times [join [list $port $clock [lindex $slews $slew_index] [lindex $loads $load_index] \
          $rise_min $rise_max $fall_min $fall_max] \t]
      }
    }
  }
}
close $times
puts "timed $load_points loads and $slew_points clock slews"
