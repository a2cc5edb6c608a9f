# Place and route runs on laypnr, which reads the flow's OpenROAD scripts
PNR = laypnr -exit -no_init -no_splash

# Options of laypnr's own for the flow's steps
# The tree builder spends skew on timing unless it is bounded; 0.3 ns is the
# sign-off's spread for registers on port paths.
CTS_TOOL_ARGS = -max_skew 0.3
# A detailed route that has not closed in 40 minutes is stopped
DETAILED_ROUTE_TOOL_ARGS = -droute_time_limit 2400
# The top repairs timing on extracted wires once it is routed
ROUTED_REPAIR_TCL = tools/routed_repair.tcl
