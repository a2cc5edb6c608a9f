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
