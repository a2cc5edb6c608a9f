# Repair on extracted wires, after detailed routing (laypnr)

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args [env_list ROUTED_HOLD_TOOL_ARGS] \
  -route_args [list -verbose 0 {*}[env_list DETAILED_ROUTE_TOOL_ARGS]]
