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
# The rows outside the halos hold 55 % of their area in cells at the start,
# against 43 % in release 4.1. At 0.65 the band's middle packed to its limit
# beside empty corners, and its first global route ended one track over at
# two gcells there. At 0.60 the band fills its corners.
PLACE_DENSITY = 0.60

# Routing
# The bank channels hold 18 rows between their halos against 22, and carry
# the same wires east on Metal3 and Metal5. With release 4.1's 0.5 on Metal3
# the lower channel ended a track over at x 518 um, and wires that found it
# full crossed over the SRAM on Metal5 and came down the west edge, where
# that column's few upright tracks then overflowed. At 0.4, with the column
# moved a halo east, the lower channel still ended a track over at x 526 um.
# Holding the channels' cells to half their rows only moved the read-data
# flops off their pins.
ROUTING_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15

# Overflow
# Every route is judged by the router's own count with routed nets on their
# wires, which sees what an incremental route after detailed routing leaves.
# By that count the incremental sessions after detailed routing overflowed
# (the partition's constant trees by 128 tracks), since their routes saw the
# other nets' global routes and not their wires. They now hold the routed
# nets to their wires.
ROUTE_OVERFLOW_WIRES = 1
ROUTE_INCREMENTAL_ON_WIRES = 1

