# Scan twins for every flop

# OpenROAD's scan_replace crashes on this kit once the power grid exists, and
# the database will not swap masters whose pins differ. So each flop is
# rebuilt on its scan twin here, at the end of the floorplan.
set twins [dict create {*}$::env(SCAN_TWINS)]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master_name]]
  set inst_name [$inst getName]
  set pin_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pin_nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pin_nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops on their scan twins"
