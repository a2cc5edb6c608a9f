# Clock offset between each SRAM and its read-data flops, on the final layout at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set report_file $::env(LEAF_SKEW_REPORT)
file mkdir [file dirname $report_file]
file delete $report_file

# Window of the corner, from settings such as "slow 0.30 0.63 typ -0.19 0.66"
set windows $::env(SRAM_READ_WINDOW)
if {[llength $windows] == 0 || [llength $windows] % 3 != 0} {
  error "SRAM_READ_WINDOW is not a list of corner, lowest and highest offset: '$windows'"
}
foreach {name lowest highest} $windows {
  if {![string is double -strict $lowest] || ![string is double -strict $highest] || $lowest > $highest} {
    error "SRAM_READ_WINDOW: no window in '$name $lowest $highest'"
  }
  dict set window $name [list $lowest $highest]
}
if {![dict exists $window $corner]} {
  error "SRAM_READ_WINDOW has no window at the $corner corner"
}
lassign [dict get $window $corner] lowest highest

# Layout at the corner, extracted
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LEAF_SKEW_DEF)
source $::env(SET_RC_TCL)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(LEAF_SKEW_SPEF) ne ""} {
  read_spef $::env(LEAF_SKEW_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no $side clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Buffers and inverters from a clock pin back to the root, root first
proc clock_chain {pin} {
  set chain {}
  while 1 {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set chain [linsert $chain 0 [get_full_name $drivers]]
    set pin $inputs
  }
  return $chain
}

# Last pin that both clock paths pass, or none
proc common_pin {first second} {
  set common {}
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  return $common
}

set macros [get_cells -quiet -filter "ref_name == $::env(SRAM)" *]
if {[llength $macros] != $::env(SRAM_COUNT)} {
  error "found [llength $macros] instances of $::env(SRAM), expected $::env(SRAM_COUNT)"
}

# The offset is the flop's late clock arrival less the SRAM's. The read sees the SRAM's late
# arrival against the flop's early one, less the derate of the tree that both share, which
# the timer gives back, and that gain is listed as read.
set lines [list "corner $corner, window [format {%.3f to %.3f} $lowest $highest] ns" \
  [format "%-32s %6s %8s %8s %8s %8s" SRAM flops "SRAM ns" lowest highest read]]
set failures {}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  set cell [get_cells $macro]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == $::env(SRAM_READ_CLOCK)"]
  set clock_late [arrival $clock_pin max]
  set clock_chain [clock_chain $clock_pin]
  set flops 0
  set offsets {}
  set gains {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {![string match "$::env(SRAM_READ_PIN)*" [get_property $pin lib_pin_name]]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1} {
      lappend failures "[get_full_name $pin] drives [llength $loads] pins, not one flop"
      continue
    }
    set flop_clock [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "is_clock"]
    if {[llength $flop_clock] != 1} {
      lappend failures "[get_full_name $loads] is not on a clocked register"
      continue
    }
    set common [common_pin $clock_chain [clock_chain $flop_clock]]
    if {$common eq ""} {
      lappend failures "[get_full_name $flop_clock] shares no clock buffer with [get_full_name $clock_pin]"
      continue
    }
    incr flops
    set common [get_pins $common]
    set credit [expr {[arrival $common max] - [arrival $common min]}]
    lappend offsets [list [expr {[arrival $flop_clock max] - $clock_late}] [get_full_name $flop_clock]]
    lappend gains [expr {[arrival $flop_clock min] - $clock_late + $credit}]
  }
  if {$flops != $::env(SRAM_READ_BITS)} {
    lappend failures "$macro has $flops read-data flops, expected $::env(SRAM_READ_BITS)"
    continue
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] first first_pin
  lassign [lindex $offsets end] last last_pin
  lappend lines [format "%-32s %6d %8.4f %8.4f %8.4f %8.4f" $macro $flops $clock_late $first $last \
    [tcl::mathfunc::min {*}$gains]]
  foreach {offset pin} [list $first $first_pin $last $last_pin] {
    if {$offset < $lowest || $offset > $highest} {
      lappend failures [format "%s: offset %.4f ns at %s, window %.3f to %.3f ns at the %s corner" $macro $offset \
        $pin $lowest $highest $corner]
    }
  }
}

lappend lines ""
foreach failure $failures {
  lappend lines "FAIL  $failure"
}
if {[llength $failures] > 0} {
  lappend lines "READ OFFSET FAIL ([llength $failures])"
} else {
  lappend lines "READ OFFSET PASS"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
