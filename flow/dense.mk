# Outline of the area recovery (release 5.0), which both levels' tables follow
# (Twinberry-EDU specification, area recovery)

# SRAM column: one halo on every SRAM edge, banks 1 and 2 one halo apart, and
# the rows that each bank channel holds between its two halos, lower then upper
DENSE_MACRO_HALO = 10
DENSE_CHANNEL_ROWS = 18 18

# The column stands one halo east of the core's west edge, so that nets
# between the two channels' west ends have upright tracks beside the SRAMs
# instead of running round through the band.
DENSE_COLUMN_WEST_GAP = 10

# Top: release 4.1's spine and channel, at 1.30:1
DENSE_SPINE = 503.04
DENSE_TOP_CHANNEL = 37.80
DENSE_DIE_ASPECT = 1.30
