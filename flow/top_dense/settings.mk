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
# nets to their wires.
ROUTE_OVERFLOW_WIRES = 1
ROUTE_INCREMENTAL_ON_WIRES = 1
