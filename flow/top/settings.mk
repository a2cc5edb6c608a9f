# edu_top, the top with four placed partitions

DESIGN_NAME = edu_top
PARTITION = edu_quad
# The partition level whose views and GDS the top places
PARTITION_LEVEL ?= quad
PARTITION_VIEWS = $(BUILD)/$(PARTITION_LEVEL)/views
ADDITIONAL_LEFS = $(PARTITION_VIEWS)/$(PARTITION).lef
SLOW_LIB_FILES += $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
TYP_LIB_FILES += $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
FAST_LIB_FILES += $(PARTITION_VIEWS)/$(PARTITION)_fast.lib

# Floorplan
CORE_MARGIN = 2.0
DIE_ASPECT = 1.3
CHANNEL_WIDTH = 40
SPINE_UTILIZATION = 50
MACRO_PLACE_HALO = 5
PARTITION_PLACES = u_quad0 NW R0 u_quad1 NE MY u_quad2 SW MX u_quad3 SE R180
MOUTH_PIN_LAYERS = Metal3 Metal5
MOUTH_PIN_PITCH = 0.42
MOUTH_PIN_INSET = 2.0
SPINE_PIN_INSET = 10
MOUTH_PIN_SIZE = 0.72 0.2

# Power grid
PDN_TCL = $(FLOW_DIR)/top/grid.tcl
# One TopMetal2 strap runs along the middle of the channels. With the straps
# across the channel edges instead, the grid's repair strap in the channel
# came 4.1 um from a 6 um strap, under the 5 um of rule TM2.bR.
TOP_STRAP_OFFSET = 3.22

# Placement
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1
PLACE_DENSITY = 0.6
GPL_TIMING_DRIVEN = 1
SCAN_CHAINS = core_clk 8 axil_clk 1
SCAN_PARTITION_CHAINS = u_quad0 0 u_quad0 1 u_quad1 0 u_quad1 1 u_quad2 0 u_quad2 1 u_quad3 0 u_quad3 1
SCAN_BAND = 20
SCAN_NO_END = *stage1*
MACRO_ORIENTATIONS = R0 MX MY R180

# Clock tree and repair
RC_SPREAD = 0.11
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
BUFFER_PATTERN = sg13g2_buf_*
PORT_BUFFER_CELL = sg13g2_buf_4
PORT_BUFFER_REACH = 30
PORT_BUFFER_OFFSET = 15
PORT_BUFFER_SKIP = core_clk axil_clk scan_en
CLOCK_GATE_CELL = sg13g2_slgcp_1
SCAN_ENABLE_FANOUT = 8
SCAN_ENABLE_LEAF_CELL = sg13g2_buf_2
SCAN_ENABLE_CELL = sg13g2_buf_4
CTS_CLUSTER_SIZE = 8
PLANNED_ARRIVAL = 4.0
ARRIVAL_ESTIMATE_OFFSET = 0.3
ROOT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
ROOT_DELAY_MARGIN = 0.1
SETUP_SLACK_MARGIN = 0.3
SLEW_MARGIN = 20
CAP_MARGIN = 20
HOLD_SLACK_MARGIN = 0.1
ROUTED_SETUP_MARGIN = 0.3
ROUTED_HOLD_MARGIN = 0.05
# The drain outputs are sized on extracted wires to this hold margin and no
# further, so that the rest of their window is left to setup. Flat timing
# through both levels reads their hold 0.086 ns below this flow's figure.
OUTPUT_HOLD_PORTS = m_pix_*
OUTPUT_HOLD_MARGIN = 0.18
OUTPUT_HOLD_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
OUTPUT_BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Routing
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_PIN = A
ANTENNA_RATIO_MARGIN = 10
ROUTE_OVERFLOW_LIMIT = 0
# With the partition of commit eece16e, repair left one vertical track over in
# two of the spine's densest gcells at 0.65 on Metal2, and three more rounds
# of incremental reroute kept them. At 0.55 the spine has the room.
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
GDS_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(ADDITIONAL_LEFS)
GDS_FILES = $(SC_GDS) $(SRAM_GDS) $(BUILD)/$(PARTITION_LEVEL)/final/$(PARTITION).gds
