# edu_quad of the 135 MHz speed grade (release 4.0): release 3.0's partition settings at a
# core_clk period of 7.407 ns

include $(FLOW_DIR)/quad_lp/settings.mk

# Clock tree
# At 7.407 ns the SRAM read misses by about 0.12 ns however the flop sits, so
# the read-data flops are clocked later than their SRAM by a planned offset at
# the slow corner, and the paths out of them pay for it (Twinberry-EDU
# specification, read-path clock offset). Two delay cells ahead of each flop
# leaf give about 0.45 ns.
SRAM_READ_OFFSET = 0.45
SRAM_READ_DELAY_CELL = sg13g2_dlygate4sd1_1

# Read offset check on the final layout
# Lowest and highest offset at each corner (Twinberry-EDU specification,
# read-path clock offset)
SRAM_READ_WINDOW = slow 0.30 0.63 typ -0.19 0.66 fast -0.09 0.66
