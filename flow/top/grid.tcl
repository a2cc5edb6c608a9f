# edu_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 runs over the whole die and holds the supply pins. TopMetal1
# straps feed the rails of the spine and channels, and stop at the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
# A level can set the strap offset to "channel", which centres a strap on the
# channel between upper and lower partitions.
set strap_offset $::env(TOP_STRAP_OFFSET)
if {$strap_offset eq "channel"} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set channel_low [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box yMax] < [$core yMax] ? [$box yMax] : [continue]}}]]
  set channel_high [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box yMin] > [$core yMin] ? [$box yMin] : [continue]}}]]
  set middle [expr {($channel_low + $channel_high) / 2.0 - [$core yMin]}]
  set strap_offset [expr {round(fmod($middle / $microns, 60.0) * 100) / 100.0}]
  puts "TopMetal2 strap offset $strap_offset um, centred on the channel"
}
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its TopMetal1 straps, reached from above.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
