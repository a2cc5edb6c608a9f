# An abstract as the integrator's tools read it: LEF macro and Liberty cell

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
if {$master eq "NULL"} {
  puts "FAIL no macro $::env(HANDOFF_TOP) in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "size %.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
foreach term [$master getMTerms] {
  set layers {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "lef_pin [$term getName] [$term getSigType] [$term getIoType] [lsort -unique $layers]"
}
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructions [[$box getTechLayer] getName]
  }
}
puts "obstructions [lsort -unique $obstructions]"

set cells [get_lib_cells -quiet */$::env(HANDOFF_TOP)]
if {[llength $cells] != [llength $::env(HANDOFF_LIBS)]} {
  puts "FAIL [llength $cells] cells $::env(HANDOFF_TOP) in [llength $::env(HANDOFF_LIBS)] Liberty files"
  exit 1
}
foreach cell $cells {
  set library [get_name [get_property $cell library]]
  foreach pin [get_lib_pins -of_objects $cell] {
    puts "lib_pin $library [get_name $pin] [get_property $pin direction]"
  }
}
