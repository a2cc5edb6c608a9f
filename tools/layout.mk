# Place and route runs on laypnr, which reads the flow's OpenROAD scripts
PNR = laypnr -exit -no_init -no_splash

# Options of laypnr's own for the flow's steps
# The tree builder spends skew on timing unless it is bounded; 0.3 ns is the
# sign-off's spread for registers on port paths. Where a level sets
# CTS_LEAF_SLEW, the leaves aim at that slew (ns) in place of the libraries'
# pace.
CTS_TOOL_ARGS = -max_skew 0.3 $(if $(CTS_LEAF_SLEW),-max_slew $(CTS_LEAF_SLEW))
# A detailed route that has not closed in 40 minutes is stopped
DETAILED_ROUTE_TOOL_ARGS = -droute_time_limit 2400
# The top repairs timing on extracted wires once it is routed
ROUTED_REPAIR_TCL = tools/routed_repair.tcl
# The router counts overflow with routed nets held to their wires
ROUTE_OVERFLOW_TCL = tools/route_overflow.tcl
# Ends that meet the hold margin on extracted wires get no more delay. Without
# this the drain outputs, re-padded after routing, took 789 hold cells for
# 73 ends, and up to 0.25 ns of hold slack that setup then lacked.
ROUTED_HOLD_TOOL_ARGS = -hold_missed_only
