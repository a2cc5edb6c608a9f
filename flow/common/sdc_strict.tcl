# Read the SDC so that a pattern that matches nothing is an error

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_base_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [sdc_base_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}

read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYOUT_SDC)]} {
  foreach sdc $::env(LAYOUT_SDC) {
    read_sdc $sdc
  }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_base_$command ::$command
}
