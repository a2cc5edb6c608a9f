# Power grid

source $::env(FLOW_DIR)/common/load.tcl

source $::env(PDN_TCL)
pdngen

# Supply check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $stage_dir/grid_$net.rpt
}

write_db $stage_dir/2_pdn.odb
write_def $stage_dir/2_pdn.def
