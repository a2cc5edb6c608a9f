# ECO 2 on the routed compact top: its settings, and what the change names

include $(FLOW_DIR)/top_compact/settings.mk

ECO2_START_SPEF = $(BUILD)/top_compact/6_finish/edu_top.spef
ECO2_FINAL_DIR = $(BUILD)/eco2/final

# The register file's STATUS registers, which the spares are taken near
ECO2_STATUS_REGISTERS = u_registers.core_reset_flag u_registers.error_flag
ECO2_FLAG_CLOCK = core_clk
ECO_MAX_FANOUT = 8
ECO2_NET_PREFIX = eco2_

# Routing of the change
# New wires stay below Via4, so that every mask from Via4 up is the
# release's. Cells reach their Metal1 pins through Via1.
ECO2_HELD_LAYERS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_BOTTOM_LAYER = Metal2
ECO2_TOP_LAYER = Metal4
ECO2_SIGNAL_LAYERS = Metal2-Metal4
ROUTE_OVERFLOW_STOP = 1

# Final
# The chains are the release's: the flag's flop keeps its place in its chain
ECO2_CHAIN_REPORT = $(BUILD)/top_compact/3_place/scan_chains.rpt
