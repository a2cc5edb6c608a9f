# Nets of a routed level with their loads and capacitance at the typical corner

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Port loads of the power run
source $::env(POWER_PORTS)

# Every leaf cell, so that a cut instance table shows
set cells [open $out_dir/cells.tsv w]
puts $cells "instance\tcell"
foreach instance [get_cells *] {
  puts $cells "[string map {\\ {}} [get_full_name $instance]]\t[get_property $instance ref_name]"
}
close $cells

# Capacitance as the power engine takes it: pin loads plus the extracted wire
set scene [sta::cmd_scene]
set nets [open $out_dir/nets.tsv w]
set pins [open $out_dir/pins.tsv w]
puts $nets "net\tcapacitance_f\twire_f"
puts $pins "net\tinstance\tpin\tdirection"
set count 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  puts $nets "$name\t[$net capacitance $scene max]\t[$net wire_capacitance $scene max]"
  foreach pin [get_pins -quiet -of_objects $net] {
    set instance [string map {\\ {}} [get_full_name [$pin instance]]]
    puts $pins "$name\t$instance\t[get_property $pin name]\t[get_property $pin direction]"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    # The supply nets list a port that the timer does not hold
    if {$port eq "NULL"} continue
    puts $pins "$name\t\t[get_full_name $port]\t[get_property $port direction]"
  }
  incr count
}
close $nets
close $pins

set summary [open $out_dir/summary.txt w]
puts $summary "nets $count"
close $summary
puts "POWER NETS WRITTEN"
