# Write the Verilog netlist of a placed or routed DEF
foreach lef [split [string trim [read [open $::env(LEF_LIST)]]] "\n"] {
    read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
