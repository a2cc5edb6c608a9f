# IHP SG13G2 kit files and cells

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
PLACE_SITE = CoreSite

SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Cells that no repair may use
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# Fill without decap, which breaks M1.b next to some cells
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PORT_DIODE = sg13g2_antennanp

# Streaming to GDS
GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
GDS_PIN_DATATYPE = 2
# The SRAM's bit-cell kit holds empty placeholder cells
GDS_ALLOW_EMPTY = ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

# Routing tracks on the cells' grid, 0.48 um in x and 0.42 um in y
MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl

# Flops and their scan twins, pin for pin plus SCD and SCE
SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
	sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
SCAN_DATA_PIN = SCD
SCAN_ENABLE_PIN = SCE
SCAN_CLOCK_GATE = sg13g2_slgcp_1
SCAN_OUT_BUFFER = sg13g2_buf_2

# Sizes of the buffers and inverters of constant trees, smallest first
CONSTANT_BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CONSTANT_INVERTER_CELLS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

THREADS = 8
