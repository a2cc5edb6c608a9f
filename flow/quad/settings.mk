# edu_quad, the quadrant partition

DESIGN_NAME = edu_quad
ADDITIONAL_LEFS = $(SRAM_LEF)

# Floorplan
CORE_UTILIZATION = 53
CORE_MARGIN = 2.0
MACRO_PLACE_HALO = 15
MACRO_CHANNEL = 30
IO_PIN_LAYER = Metal3
IO_PIN_PITCH = 1.26
IO_PIN_GROUP_GAP = 6
IO_PIN_BAND_OFFSET = 10

# Power grid
PDN_TCL = $(FLOW_DIR)/quad/grid.tcl

# Placement
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
PLACE_DENSITY = 0.55
GPL_TIMING_DRIVEN = 1
SCAN_CHAINS = core_clk 2
MACRO_ORIENTATIONS = R0 MX
SCAN_BAND = 20
SCAN_NO_END = *stage1*
LAYOUT_SDC = $(FLOW_DIR)/quad/scan_timing.sdc

# Clock tree
CLOCK_PORT = core_clk
CTS_CLUSTER_SIZE = 8
PRE_CTS_TCL = $(FLOW_DIR)/quad/sram_clock.tcl
SRAM_CLOCK_PINS = A_CLK B_CLK
SRAM_READ_PIN = A_DOUT
SRAM_READ_BITS = 32
SRAM_LEAF_SIZE = 8
SRAM_PARENT_BUFFER = sg13g2_buf_8
SRAM_LEAF_BUFFER = sg13g2_buf_8
# The SRAM's two clock pins sit next to the parent, and a buf_2 driving them
# arrives with the buf_8 flop leaves, whose wires run up to 270 um from it.
SRAM_PIN_LEAF_BUFFER = sg13g2_buf_2

# Read offset check on the final layout
# Each read-data flop is clocked within 0.1 ns of its SRAM, at every corner
SRAM_COUNT = 4
SRAM_READ_CLOCK = A_CLK
SRAM_READ_WINDOW = slow -0.1 0.1 typ -0.1 0.1 fast -0.1 0.1

# Repair after the tree
# The SRAM inputs ask up to about 1 ns of hold at the slow corner, and the
# fast corner lost 0.1 ns of hold slack from here to sign-off. Sign-off
# extracts the slow corner with 12% more capacitance than the flow, so slew
# and load keep a margin.
SETUP_SLACK_MARGIN = 0.05
HOLD_SLACK_MARGIN = 0.15
SLEW_MARGIN = 15
CAP_MARGIN = 15

# Routing
# Pin access crowds Metal2 and Metal3, and the partition reaches Metal5.
ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Finish
GDS_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
GDS_FILES = $(SC_GDS) $(SRAM_GDS)
