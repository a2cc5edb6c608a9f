# Named paths of the top, timed flat, on the partition's views or on sign-off's database

set out_dir $::env(TERMS_OUT)
file mkdir $out_dir
set session $::env(TERMS_SESSION)
if {$session ni {flat views database}} {
  error "TERMS_SESSION is flat, views or database, not '$session'"
}

# Libraries, then the design
foreach lib $::env(TERMS_LIBS) {
  read_liberty $lib
}
if {$session eq "database"} {
  read_db $::env(TERMS_DATABASE)
} else {
  if {$session eq "flat"} {
    read_verilog $::env(TERMS_QUAD_NETLIST)
  }
  read_verilog $::env(TERMS_TOP_NETLIST)
  link_design edu_top
}
set inner [llength [get_cells -quiet u_quad0/*]]
if {($session eq "flat") != ($inner > 0)} {
  error "u_quad0 holds $inner cells in a $session session"
}

# Parasitics, read once before the SDC measures the tree
# Sign-off's files name hierarchy with the divider of their header.
read_spef $::env(TERMS_TOP_SPEF)
if {$session eq "flat"} {
  foreach instance {u_quad0 u_quad1 u_quad2 u_quad3} {
    read_spef -path $instance $::env(TERMS_QUAD_SPEF)
  }
}

# Constraints, sourced as sign-off sources them
set ::env(SIGNOFF_CORNER) $::env(TERMS_CORNER)
set ::clock_tree_built 1
uplevel #0 [list source $::env(TERMS_SDC)]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# The port budgets' reference as this session resolved it
set resolved [open $out_dir/reference.txt w]
foreach {name variable lag} {core_clk ::core ::core_lag axil_clk ::axil ::axil_lag} {
  set pin none
  set budget [expr {[info exists $variable] ? [set $variable] : {}}]
  set at [lsearch -exact $budget -reference_pin]
  if {$at >= 0} {
    set pin [get_full_name [lindex $budget [expr {$at + 1}]]]
  }
  set mean [expr {[info commands mean_clock_arrival] ne "" ? [mean_clock_arrival $name] : "none"}]
  set early [expr {[info exists ${variable}_early] ? [set ${variable}_early] : "none"}]
  set late [expr {[info exists ${variable}_late] ? [set ${variable}_late] : "none"}]
  puts $resolved [list clock $name reference $pin mean $mean early $early late $late \
    lag [expr {[info exists $lag] ? [set $lag] : "none"}]]
}
close $resolved

# The same reference in the form that the hand-off's SDC writer reads
set facts [open $out_dir/facts.txt w]
foreach {name variable lag} {core_clk ::core ::core_lag axil_clk ::axil ::axil_lag} {
  set budget [expr {[info exists $variable] ? [set $variable] : {}}]
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin [lindex $budget [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]"
  }
  puts $facts [list clock $name mean [mean_clock_arrival $name] early $early late $late lag [set $lag] \
    reference [get_full_name $pin]]
}
close $facts

# Each path: name, side, from, to
foreach item [split $::env(TERMS_PATHS) ";"] {
  if {[string trim $item] eq ""} {
    continue
  }
  lassign [string trim $item] name side from to
  set args [list -path_delay $side -format full_clock_expanded -digits 4]
  if {$from ne "-"} {
    lappend args -from [concat [get_pins -quiet $from] [get_ports -quiet $from]]
  }
  lappend args -to [concat [get_pins -quiet $to] [get_ports -quiet $to]]
  report_checks {*}$args > $out_dir/$name.rpt
}
puts "complete"
