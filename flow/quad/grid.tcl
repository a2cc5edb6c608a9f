# edu_quad power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins, which the top reaches
# from its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0 -extend_to_boundary

# Metal5 runs parallel to the Metal1 rails and never crosses them, so a
# Metal1 to Metal5 connection finds no via site and leaves the whole band
# between the SRAMs unconnected (PDN-0179). The straps therefore join the
# rails through TopMetal1 only, and sit mid-row, every eighth row, so that
# the rail stacks to TopMetal1 pass 0.67 um clear of them.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 1.89
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole macro, and the
# stock grid never reaches them, so Metal5 straps cross them here.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
