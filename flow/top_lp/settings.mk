# edu_top of the low-power spin (release 3.0), with four placed edu_quad_lp partitions

include $(FLOW_DIR)/top_compact/settings.mk

PARTITION_LEVEL = quad_lp

# Floorplan
# Die, core, partition places and pins come from release 2.0's tables, which
# the level's rule names in OUTLINE_TABLES. DIE_ASPECT, CHANNEL_WIDTH and
# SPINE_UTILIZATION size nothing here and stay as targets of the floorplan
# check.
# The west channel's streams turn down into the event ingress in the spine's
# first gcell columns. With this level's partitions the route after repair
# ended a track over there in two runs, on the upright edge of gcell 177 157
# and then of 174 158. Cells within 60 um of each channel mouth are held to
# 40 %, so the ingress logic, and the turns with it, spread further along
# the channel.
SPINE_CORNER_KEEPOUT = 60 60 40

# Clock tree
# As in the partition, the leaves aim at 0.15 ns in place of the libraries'
# pace (83.6 ps). At the same placement the tree's cells took 1.0 mW less
# on the estimates (6.71 to 5.70 mW), in smaller cells: 1,089 cells against
# 1,033.
CTS_LEAF_SLEW = 0.15

# Routing
# Metal4 gives the streams' turns at the west corner more upright room at
# 0.1 than at the compact top's 0.15.
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.5 Metal4 0.1 Metal5 0.15 TopMetal1 0.15
# Setup repair at the global routes sized a buffer down to buf_1 on 648 um of
# the west channel, which the repair on extracted wires read under the slew
# limit of 1 ns and sign-off at 1.053 ns. The repair on extracted wires keeps
# slews 12 % under the limit, as much as sign-off's slow corner adds to the
# capacitance. Held so at every stage instead, the repairs took 131 more
# cells.
ROUTED_MAX_SLEW = 0.88

# Routing: mean arrival
# Port budgets count from the mean core_clk arrival at the top's registers,
# 4.158 ns at sign-off's slow corner in release 2.2, and the spin keeps it
# within 0.05 ns (Twinberry-EDU design review, row L5). The route stage sizes
# the root delay cells on extracted wires to bring it there, read with the
# slow corner's capacitance scaled as sign-off scales it. Sign-off still read
# the mean later than that, by 0.035, 0.060 and 0.041 ns on three tops of
# this level, and the offset is their middle.
ARRIVAL_TARGET = 4.158
ARRIVAL_CAPACITANCE_SCALE = 1.12
ARRIVAL_EXTRACTION_OFFSET = 0.045
ARRIVAL_TOLERANCE = 0.02
