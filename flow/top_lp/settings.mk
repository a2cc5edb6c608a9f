# edu_top of the low-power spin (release 3.0), with four placed edu_quad_lp partitions

include $(FLOW_DIR)/top_compact/settings.mk

PARTITION_LEVEL = quad_lp

# Floorplan
# Die, core, partition places and pins come from release 2.0's tables, which
# the level's rule names in OUTLINE_TABLES. DIE_ASPECT, CHANNEL_WIDTH and
# SPINE_UTILIZATION size nothing here and stay as targets of the floorplan
# check.

# Routing: mean arrival
# Port budgets count from the mean core_clk arrival at the top's registers,
# 4.158 ns at sign-off's slow corner in release 2.2, and the spin keeps it
# within 0.05 ns (Twinberry-EDU design review, row L5). The route stage sizes
# the root delay cells on extracted wires to bring it there. Sign-off read
# 0.116 ns more than this flow's extraction on release 2.1's top and 0.115 ns
# more on the first top of this level.
ARRIVAL_TARGET = 4.158
ARRIVAL_EXTRACTION_OFFSET = 0.115
ARRIVAL_TOLERANCE = 0.02
