# Worst paths through the pins that an ECO touches

# Setup at the slow corner and hold at the fast one, through each pin or,
# for a register's input, to it
proc touched_paths {points file} {
  set out [open $file w]
  puts $out [format "%-48s %-5s %-5s %8s  %s" point scene check slack endpoint]
  foreach point $points {
    set pins [sta::find_pin $point]
    if {$pins eq "NULL" || $pins eq ""} {
      error "ECO: no pin $point in the timing graph"
    }
    foreach {scene check delay} {slow setup max fast hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -scene $scene] 0]
      if {$path eq ""} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -scene $scene] 0]
      }
      if {$path eq ""} {
        puts $out [format "%-48s %-5s %-5s %8s  %s" $point $scene $check - -]
        continue
      }
      puts $out [format "%-48s %-5s %-5s %8.3f  %s" $point $scene $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}
