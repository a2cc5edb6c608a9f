# edu_top of the area recovery (release 5.0), with four placed edu_quad_dense
# partitions on the outline of its own tables

include $(FLOW_DIR)/top_hs/settings.mk

PARTITION_LEVEL = quad_dense

# Overflow
# Every route is judged by the router's own count with routed nets on their
# wires, which sees what an incremental route after detailed routing leaves.
# By that count the incremental sessions after detailed routing overflowed
# (the partition's constant trees by 128 tracks), since their routes saw the
# other nets' global routes and not their wires. They now hold the routed
# nets to their wires, except the root delay's rounds, whose few cells at the
# clock root were timed short by 0.045 to 0.07 ns in a held session, so that
# three rounds left the mean arrival 0.049 ns off its target.
ROUTE_OVERFLOW_WIRES = 1
ROUTE_INCREMENTAL_ON_WIRES = 1

# Routing
# The spine keeps release 4.1's width and content on a core 121 um shorter,
# 43.6 % of it in cells against 41.3 %. With release 4.1's 0.45 on Metal2
# the repair on extracted wires ended a track over on Metal2 at the spine's
# east edge above the east channel (gcell 231 135).
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.5 Metal4 0.1 Metal5 0.15 TopMetal1 0.15

# Mean arrival
# Release 5.0's top read 4.176 ns here for sign-off and 4.199 ns at sign-off,
# so its extraction lags this reading by 0.068 ns, not release 4.1's 0.045 ns.
ARRIVAL_EXTRACTION_OFFSET = 0.068
