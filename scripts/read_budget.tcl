# Slack of each bank's SRAM read and of the paths out of and into its read-data flops, at one corner and mode

set corner $::env(READ_BUDGET_CORNER)
set mode $::env(READ_BUDGET_MODE)
foreach lib $::env(READ_BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(READ_BUDGET_LAYOUT)
set spef $::env(READ_BUDGET_SPEF)

# Constraints as sign-off reads them: the port budgets follow the built tree, and the SPEF is
# read again once the SDC has set the loads
read_spef $spef
set ::clock_tree_built 1
source constraints/edu_quad.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(READ_BUDGET_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args
}

# Registers are named by their RTL signal, SRAM pins by the pin, ports as they are
proc kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port_[regsub {\[.*} $name {}]
  }
  if {[string match *.u_macro/* $name]} {
    return sram_[regsub {\[.*} [lindex [split $name /] end] {}]
  }
  return [regsub {\[.*|\$.*} [lindex [split [lindex [split $name /] 0] .] end] {}]
}

# Worst slack by the kind of start or end, the read itself left out
proc worst {ends side} {
  set worst [dict create]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[string match *.u_macro/* [get_full_name $start]]} {
      continue
    }
    set key [kind [get_property $end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]]
    set slack [get_property $end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

emit corner $corner mode $mode setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]
foreach macro [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] {get_full_name $cell}]] {
  set clock_pin [get_pins $macro/A_CLK]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set read_pins [get_pins $macro/A_DOUT*]

  # Clock to A_DOUT and the flops' offsets
  set flops {}
  set late 0.0
  set early 1e9
  set offsets {}
  foreach pin $read_pins {
    lappend flops [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    foreach edge {rise fall} {
      set late [expr {max($late, [get_property $pin arrival_max_$edge] - $clock_late)}]
      set early [expr {min($early, [get_property $pin arrival_min_$edge] - $clock_early)}]
    }
    set flop_clock [get_pins -of_objects [lindex $flops end] -filter "is_clock"]
    lappend offsets [expr {[get_property $flop_clock arrival_max_rise] - $clock_late}]
  }
  emit $macro sram_clock [format %.4f $clock_late] offset [format %.4f [tcl::mathfunc::min {*}$offsets]] \
    [format %.4f [tcl::mathfunc::max {*}$offsets]] clock_to_dout [format %.4f $late] [format %.4f $early]

  # The read, its setup and its hold
  foreach side {max min} {
    set slack 1e9
    foreach end [ends $side -through $read_pins] {
      set slack [expr {min($slack, [get_property $end slack])}]
    }
    emit $macro read_$side [format %.4f $slack]
  }

  # Out of the flops by endpoint, and into them by startpoint
  foreach side {max min} {
    dict for {key slack} [worst [ends $side -from $flops] from] {
      emit $macro out_$side $key [format %.4f $slack]
    }
    dict for {key slack} [worst [ends $side -to $flops] to] {
      emit $macro in_$side $key [format %.4f $slack]
    }
  }
}
close $out
