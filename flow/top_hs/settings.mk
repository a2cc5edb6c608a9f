# edu_top of the 135 MHz speed grade (release 4.0), with four placed edu_quad_hs partitions

include $(FLOW_DIR)/top_lp/settings.mk

PARTITION_LEVEL = quad_hs
