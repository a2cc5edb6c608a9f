# Clock arrivals that the committed constraints take from the routed layout

source [file join [file dirname [info script]] load.tcl]

# The committed SDC measures the mean arrival when it is read, as sign-off reads it
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER_NAME)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set facts [open $::env(HANDOFF_FACTS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock reference
  with_output_to_variable text [list report_arrival -digits 6 $::clock_arrival::chosen($key)]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "FAIL no rising arrival of $clock at $reference"
    exit 1
  }
  set lag ""
  if {[info procs insertion_lag] ne ""} {
    set lag [insertion_lag $clock]
  }
  puts $facts [list clock $clock mean [mean_clock_arrival $clock] early $early late $late lag $lag reference $reference]
}
close $facts
puts "wrote $::env(HANDOFF_FACTS)"
