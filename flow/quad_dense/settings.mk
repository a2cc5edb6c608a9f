# edu_quad of the area recovery (release 5.0): release 4.1's partition on the
# outline of its own tables

include $(FLOW_DIR)/quad_hs/settings.mk
include $(FLOW_DIR)/dense.mk

# Floorplan
MACRO_PLACE_HALO = $(DENSE_MACRO_HALO)

# Placement
# The rows outside the halos hold 53 % of their area in cells at the start,
# against 43 % in release 4.1 at a density of 0.55.
PLACE_DENSITY = 0.65

