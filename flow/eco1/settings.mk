# ECO 1 on the routed edu_top: the top's settings, and what the change names

include $(FLOW_DIR)/top/settings.mk

ECO_NETLIST = $(BUILD)/eco1/synth/ihp-sg13g2/edu_top.v
ECO_FLOP_NAME = u_registers.error_flag$$_DFFE_PP0P_
ECO_FLOP_CELL = sg13g2_sdfrbpq_1
ECO_FLAG_NET = u_registers.error_flag
ECO_MAX_FANOUT = 8
ECO_SCAN_ENABLE_NETS = scan_enable_net_*
ECO_CLOCK_LEAVES = clknet_leaf_*_core_clk
ECO_LEAF_BUFFER = clkbuf_leaf_eco1_core_clk
ECO_LEAF_NET = clknet_leaf_eco1_core_clk
ECO_PARTITION_SCAN_IN = scan_in*
ECO_CHAIN_REPORT_IN = $(BUILD)/top/3_place/scan_chains.rpt
ECO_FILL_PREFIX = ECO1_FILLER_
ECO_SCAN_PATH_CELLS = sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*
ECO_FINAL_DIR = $(BUILD)/eco1/final
# The change's incremental route must end with no overflow
ROUTE_OVERFLOW_STOP = 1
