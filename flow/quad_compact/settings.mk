# edu_quad of the compact derivative (release 2.0): the partition of release 1.x on a
# smaller outline, at 65% utilization at the start of placement

include $(FLOW_DIR)/quad/settings.mk
include $(FLOW_DIR)/compact.mk

CORE_UTILIZATION = 65

# Floorplan
# The four SRAMs stand in one column on the edge away from the pins, and the
# core takes the shape that puts the compact top at its aspect, with the top's
# channel and a spine for the top's own cells (Twinberry-EDU specification,
# compact derivative).
MACRO_ARRANGEMENT = column
TOP_DIE_ASPECT = $(COMPACT_DIE_ASPECT)
TOP_CHANNEL_WIDTH = $(COMPACT_CHANNEL_WIDTH)
TOP_SPINE_UTILIZATION = $(COMPACT_SPINE_UTILIZATION)

# Placement
# Each read-data flop stands in the bank channel beside its SRAM pin
READ_FLOPS_TCL = $(FLOW_DIR)/quad/read_flops.tcl
READ_FLOP_REACH = 50

# Routing
# The rail stacks under each TopMetal1 strap take the upright tracks of most
# of its gcell column, and with the release's 0.65 on Metal2 two such gcells
# in the logic band ended the global route a track over their adjusted
# capacity. At 0.5 Metal2 leaves the room. Every global route of the level
# must end with no overflow.
ROUTING_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15
ROUTE_OVERFLOW_STOP = 1

# Spare clusters (Twinberry-EDU specification, spare cells)
# Three by five over the logic band and two along each bank channel put every
# cell within 250 um of a cluster.
SPARE_MIX = sg13g2_sdfrbp_1 2 sg13g2_mux2_1 1 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 \
	sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 \
	sg13g2_and2_1 1 sg13g2_or2_1 1 \
	sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
SPARE_CHANNEL_EXTRA = sg13g2_dlygate4sd3_1 1
SPARE_GRID = band 3 5 channel 2 1
SPARE_CHANNEL_MIN = 60
SPARE_CLUSTER_ROWS = 4
SPARE_SEARCH = 40
SPARE_REACH = 250
SPARE_TIE_LOW = sg13g2_tielo
SPARE_TIE_HIGH = sg13g2_tiehi
SPARE_TIE_FANOUT = 8
SPARE_PATTERN = spare_*
