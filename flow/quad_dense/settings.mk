# edu_quad of the area recovery (release 5.0): release 4.1's partition on the
# outline of its own tables

include $(FLOW_DIR)/quad_hs/settings.mk
include $(FLOW_DIR)/dense.mk

# Floorplan
MACRO_PLACE_HALO = $(DENSE_MACRO_HALO)
# A bank channel gets spare clusters where the gap between its halos holds a
# cluster of SPARE_CLUSTER_ROWS rows and the read-data flop row beside each
# halo, (4 + 2) x 3.78 = 22.68 um. The dense channels leave 68.85 and
# 71.81 um, so each keeps its two clusters with their delay cells.
SPARE_CHANNEL_MIN = 22.68

# Placement
# The rows outside the halos hold 53 % of their area in cells at the start,
# against 43 % in release 4.1 at a density of 0.55.
PLACE_DENSITY = 0.65

