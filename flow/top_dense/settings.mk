# edu_top of the area recovery (release 5.0), with four placed edu_quad_dense
# partitions on the outline of its own tables

include $(FLOW_DIR)/top_hs/settings.mk

PARTITION_LEVEL = quad_dense
