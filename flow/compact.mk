# Figures of the compact derivative's top that its partition's outline follows too

# Die aspect, as the release's
COMPACT_DIE_ASPECT = 1.3
# Channel between upper and lower partitions, before rounding down to rows
COMPACT_CHANNEL_WIDTH = 40
# The spine holds the top's own cells at this utilization: the release top's
# 486,286 um2 with scan flops over a spine of about 486 by 2,314 um
COMPACT_SPINE_UTILIZATION = 43
