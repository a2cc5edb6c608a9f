# edu_top of the 135 MHz speed grade (release 4.0), with four placed edu_quad_hs partitions

include $(FLOW_DIR)/top_lp/settings.mk

PARTITION_LEVEL = quad_hs

# Routing
# At 7.407 ns the repairs leave more cells at the spine's corners, and the
# first global routes ended 1 to 10 tracks over on single gcell edges, each
# at an edge of the spine's adjusted regions, where the router keeps tracks
# back even at no adjustment: the first upright column in the channel, one
# gcell west of the spine, where the event stream jogs between rows as it
# turns (gcell 173 160); the spine's row next to the channel (gcell 174 158);
# and the rows along the die's north and south edges, where the register
# port's and the scan pins fan out (gcells 200 321 and 189 0). The regions
# now stop 2 gcells (14.4 um) short of the channels and 2 gcells short of the
# die's edges, and the upright region starts 8 gcells west and east of the
# spine, where the streams run straight. Holding the corner cells to 30 %
# instead pushed the ingress skid buffer into the west channel, which then
# ended 32 tracks over, and a wider corner keepout (80 um) left the drain's
# spare anchor no whitespace.
SPINE_REGION_CLEARANCE = 14.4
SPINE_EDGE_CLEARANCE = 2
SPINE_UPRIGHT_MARGIN = 8
# The drain outputs take their whole hold window from the slow corner's
# setup, 2.75 times the delay that hold needs at the fast corner. They are
# padded to 0.05 ns of hold on extracted wires, the margin of the top's
# other hold repair there. Release 4.0 padded them to 0.10 ns because flat
# timing read their hold 0.086 ns lower, and with the reference of the
# integration notes flat timing now reads what sign-off reads (release 4.1).
OUTPUT_HOLD_MARGIN = 0.05

# The drain outputs keep the delay cells that hold repair sized on the
# estimates. On views timed on sign-off's extraction (release 4.1), taking
# them out after detailed routing left the router's incremental global route
# 4 tracks over its adjusted capacity (a warning that the overflow reading
# did not see), and the repair on extracted wires put 236 cells back at the
# east mouth, where its own route then ended one track over (gcell 235 156).
# Kept, they are resized by that repair (setup -0.409 to +0.165 ns on
# extracted wires) and trimmed to their margin by the output hold step, and
# no route overflows.
OUTPUT_HOLD_KEEP = 1

# Clock tree and repair
# Setup repair after the tree aims at 0.15 ns of margin instead of 0.3 ns,
# which is 4 % of the shorter period. With 0.3 ns its buffers on the event
# inputs crowded the west spine corner, where the first global route ended a
# track over. The repair on the global routes keeps 0.3 ns: at 0.15 ns and at
# 0.05 ns it left the west channel or the spine's east corner a track over.
SETUP_SLACK_MARGIN = 0.15
ROUTE_SETUP_SLACK_MARGIN = 0.3

# Placement: spare clusters
# Release 2.1's grid, with each cluster looking for whitespace within 30 um
# of its grid point instead of 40 um. At 40 um the cluster above the channel
# moved 26 um north and the reach over the spine came to 250.4 um. The
# anchor clusters look within 60 um, since the ingress anchor found no
# whitespace within 30 um of its registers at the crowded west corner.
SPARE_SEARCH = 30
SPARE_ANCHOR_SEARCH = 60

# Routing: constant trees
# The scan enable and the test mode are constant in every mode's timing, so
# no repair sizes their trees for slew. They are sized for their routed wire
# like the tie trees.
CONSTANT_PORTS = scan_en test_mode
