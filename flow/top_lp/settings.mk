# edu_top of the low-power spin (release 3.0), with four placed edu_quad_lp partitions

include $(FLOW_DIR)/top_compact/settings.mk

PARTITION_LEVEL = quad_lp

# Floorplan
# Die, core, partition places and pins come from release 2.0's tables, which
# the level's rule names in OUTLINE_TABLES. DIE_ASPECT, CHANNEL_WIDTH and
# SPINE_UTILIZATION size nothing here and stay as targets of the floorplan
# check.

