# One level of the hand-off at one corner, linked from its netlist, LEF and Liberty

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Every instance bound to a LEF master and a Liberty cell
set unbound {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    lappend unbound "[$inst getName] ([$master getName])"
  }
}
set instances [llength [[ord::get_db_block] getInsts]]
if {[llength $unbound]} {
  puts "FAIL [llength $unbound] of $instances instances have no Liberty cell, first [lrange $unbound 0 4]"
  exit 1
}
puts "bound $instances instances"

if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
