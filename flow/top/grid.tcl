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
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset $::env(TOP_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its TopMetal1 straps, reached from above.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
