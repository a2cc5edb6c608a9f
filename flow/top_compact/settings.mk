# edu_top of the compact derivative (release 2.0), with four placed edu_quad_compact partitions

PARTITION_LEVEL = quad_compact
include $(FLOW_DIR)/top/settings.mk
include $(FLOW_DIR)/compact.mk

# Floorplan: the partition's outline already gives the die its aspect with
# this channel and spine
DIE_ASPECT = $(COMPACT_DIE_ASPECT)
CHANNEL_WIDTH = $(COMPACT_CHANNEL_WIDTH)
SPINE_UTILIZATION = $(COMPACT_SPINE_UTILIZATION)
