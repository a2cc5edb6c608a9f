# edu_top of the compact derivative (release 2.0), with four placed edu_quad_compact partitions

PARTITION_LEVEL = quad_compact
include $(FLOW_DIR)/top/settings.mk
include $(FLOW_DIR)/compact.mk

# Floorplan: the partition's outline already gives the die its aspect with
# this channel and spine
DIE_ASPECT = $(COMPACT_DIE_ASPECT)
CHANNEL_WIDTH = $(COMPACT_CHANNEL_WIDTH)
SPINE_UTILIZATION = $(COMPACT_SPINE_UTILIZATION)

# Power grid
# The release's offset put no TopMetal2 strap over the compact channel, and
# the grid's repair straps left one VSS rail along the west channel fed from
# its far end only (110 mV of static drop at the mouth).
TOP_STRAP_OFFSET = channel

# Repair
# The compact tree reads 0.17 ns late at global route, and that lag, which
# only the outputs' hold depends on, set a hold margin of 0.27 ns at every
# register: 5,097 hold cells, a pile of them at the west channel's mouth.
# The outputs are brought to their margin on extracted wires instead.
HOLD_MARGIN_FOLLOWS_LAG = 0

# Routing
# The channel edges fall inside the gcells at the spine's west corners, which
# the spine's adjusted regions had shortened to 2 horizontal tracks, and
# global routing overflowed there by 9 tracks. The regions end on the gcell
# grid (15 Metal2 pitches, the router's default) a gcell short of the channel.
ROUTE_GCELL_SIZE = 7.2
SPINE_REGION_CLEARANCE = 7.2
# The adjusted regions' edges by the channels then left rows of gcells with
# 3 or 4 vertical tracks, a track short where the streams turn down into the
# event ingress. The upright layers take one region over the whole spine.
SPINE_UPRIGHT_WHOLE = 1
# The west channel's streams turn down into the event ingress through the
# spine's corner gcells, which the partition covers in part, and with 0.55 on
# Metal2 the global route ended a track over there, on Metal2. At 0.45 the
# turn has its upright tracks. Every global route of the level must end with
# no overflow.
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
ROUTE_OVERFLOW_STOP = 1

# Drain outputs on extracted wires
# Every 0.01 ns of hold that a drain output keeps at the fast corner costs
# about 0.026 ns of setup at the slow one. Here flat timing reads their hold
# at most 0.061 ns below this flow's figure, not the release's 0.086, so the
# margin is 0.15 and they keep 0.09 ns or more flat, as the SRAM inputs do.
OUTPUT_HOLD_MARGIN = 0.15
# m_pix_tdata[25] stayed 0.116 ns above the margin, where the next size down
# of any of its four delay cells fell under it, and ended at +0.049 ns of
# flat setup. An output this far over steps under and takes a pin cell.
OUTPUT_HOLD_UNDERSHOOT = 0.08


# Spare clusters (Twinberry-EDU specification, spare cells)
# Three by nine over the spine and one by each port group's registers. The
# channels hold only port buffers and get none, so the reach is taken over
# the spine.
SPARE_MIX = sg13g2_sdfrbp_1 2 sg13g2_mux2_1 1 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 \
	sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 \
	sg13g2_and2_1 1 sg13g2_or2_1 1 \
	sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
SPARE_GRID = spine 3 9
SPARE_ANCHORS = ingress s_evt_* core_clk drain m_pix_* core_clk axil s_axil_* axil_clk sync sync_* core_clk
SPARE_REACH_REGIONS = spine
SPARE_CLUSTER_ROWS = 4
SPARE_SEARCH = 40
SPARE_REACH = 250
SPARE_TIE_LOW = sg13g2_tielo
SPARE_TIE_HIGH = sg13g2_tiehi
SPARE_TIE_FANOUT = 8
SPARE_PATTERN = spare_*

# Constant trees on routed wires (route stage)
CONSTANT_WIRE_PER_DRIVE = 250
