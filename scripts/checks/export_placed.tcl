# Netlist and placement parasitics of a placed level

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RC)

write_verilog $::env(CHECK_NETLIST)

# The estimate stands in for extraction until the routed level exists
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
