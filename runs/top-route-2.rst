===============================
Second routed top, edu_top
===============================

This run takes the top from placement to GDS again with two changes to its
routing stage. The west mouth now global-routes with no overflow, so the
stage stops on any overflow at all, and the drain stream's output paths get
their hold delay sized on extracted wires, which leaves more of their window
to setup. The netlist, the floorplan, the die of 3,302.40 x 2,540.16 um
(8,388,624 um2) and the partition data are those of *First routed top,
edu_top*. The build is commit ea03631, in our own build folder, with the
partition's views and GDS copied from the main build.

West mouth
==========

The first routed top left 5 tracks over in the edge gcells of the west
mouth, where about 26 event pins share a gcell. We read the router's gcell
grid there (capacity and use by layer) against the global routes of each
net. In the mouth's column Metal3 and Metal5 each showed 4 tracks in use
beyond the wires that cross them (17 of 17 tracks used by 13 wires on
Metal3), and Metal2 and Metal4 lost most of their tracks, while the next
column showed none. Neither the pins nor the cells caused it. With every cell kept 10 um
clear of the mouth, and with all 130 event pins moved off the mouth, the
column still lost 4 tracks a layer, and the pins' size or spacing changed
nothing.

The cause is the region adjustment of 0 that the channels carried to keep
their tracks whole. The router takes tracks from the first and last gcell
column of any adjusted region, even at an adjustment of 0, and the west
channel's region began at the partition edge, 2.4 um inside the die, in the
mouth's column. Since no other adjustment reaches the channels, the region
did nothing else. Each attempt below is a global route of the clock-tree
database with the routing stage's resources.

.. list-table:: Global-route overflow at the mouth, tracks over capacity
   :header-rows: 1

   * - Set-up
     - Overflow
     - Where
   * - channel region at 0 from the partition edge (before)
     - 5 on 5 edges
     - west mouth column
   * - the same, cells kept 10 um clear of both mouths
     - 5 on 5 edges
     - west mouth column
   * - channel region from the die edge
     - 17 on 10 edges
     - west mouth column
   * - channel region from the second gcell column (7.2 um)
     - 16 on 10 edges
     - second column
   * - channel region on Metal3 and Metal5 only
     - 4 on 4 edges
     - west mouth column
   * - channel region on Metal3 only
     - 1 on 1 edge
     - west mouth column, Metal3
   * - no region over the channels (adopted)
     - 0
     -

The spine keeps its layer adjustments as regions above and below the
channels, and the channels carry none (6a2327b). The stage's overflow gate
is back at 0 tracks. The stage printed::

   Global route overflow: 0 tracks
   Global route overflow after repair: 0 tracks
   Global route overflow after antenna repair: 0 tracks

Detailed routing ended with no violation, with +0.264 ns of setup and
+0.085 ns of hold on the flow's extraction.

Drain stream
============

Every drain output runs from a register in the spine through about 1.4 mm of
the east channel, and its hold requirement at the fast corner (1.1 ns after
the reference clock) calls for about 1.2 ns of delay there. At the slow
corner each of these delay cells costs about 2.7 times its fast delay once
derates and the RC spread are counted, so an output with one hold cell more
than it needs loses about 0.65 ns of setup. On the layout with the mouth
fixed, each output's setup slack plus 2.66 times its hold slack lay between
0.93 and 1.09 ns, but the split was uneven. The output shortest of setup
(``m_pix_tdata[3]``, +0.263 ns) had +0.295 ns of hold, and the one shortest
of hold (``m_pix_tdata[15]``, +0.085 ns) had +0.857 ns of setup. Hold repair
sized these cells on placement and global-route estimates, which misjudge
the long channel wires, and no later step took the excess out.

The routing stage now takes the hold cells off the drain outputs after
detailed routing, lets the repair on extracted wires put back what each
output misses, and then brings each output to its own margin by cell sizes.
A round tries every other size of one or two cells on the path, hold cells
from a one-drive buffer to the largest delay cell and the other buffers only
in larger sizes, and keeps the change that leaves the output nearest above
the margin. An output that cannot reach it gets a small hold cell at its
pin. The repair also pads only the ends that miss its margin now (an option
in ``tools/layout.mk``, 17fa5b3). The figures below are the flow's
extraction of the drain outputs.

.. list-table:: Drain outputs, worst setup (slow) and hold (fast) in ns
   :header-rows: 1

   * - Attempt
     - Hold cells
     - Setup
     - Hold
   * - before, estimates only
     - 286 on the outputs
     - +0.263
     - +0.085
   * - taken out, put back by the repair at 0.1 ns
     - 789 added
     - +0.354
     - +0.134
   * - the same with buffers alone, whose slow-to-fast ratio is lower
     - 1,834 added
     - +0.370
     - +0.115
   * - the repair padding only the ends that miss its margin
     - 262 added
     - +0.329
     - +0.166
   * - and each output sized to a margin of 0.1 ns
     - 134 resized
     - +0.436
     - +0.097
   * - repair margin of 0.16 ns for the whole top
     - 1,860 more cells
     - +0.395
     - +0.159
   * - outputs sized to 0.18 ns, with smaller buffers allowed
     - 179 resized
     - +0.396
     - +0.158
   * - outputs sized to 0.18 ns, buffers only larger (adopted)
     - 151 resized, 12 added
     - +0.406
     - +0.170

Buffers alone took more than twice the cells for little gain, since their
wires and slews spent most of what their ratio saved. The margin of
0.1 ns met the top's sign-off but left the drain outputs +0.011 ns of hold
in flat timing, which reads their hold about 0.09 ns below the flow, so the
outputs have their own margin of 0.18 ns while the rest of the top keeps
0.05 ns. Raising the repair's margin for the whole top instead cost 1,860
cells. Sizing that let a long-wire buffer go down to one drive broke the
slew limit at sign-off (``rebuffer2293/A`` 1.044 ns against 1 ns) while the
flow still read it under the limit, so other buffers only grow now.

Placing the drain registers by the east mouth was not tried. The long wire
has the lowest slow-to-fast ratio on the path (about 1.4 from the RC spread
and derates, an estimate), so moving it ahead of the registers would trade
it for delay cells.

Sign-off and flat timing
========================

``signoff run signoff/edu_top.toml --only timing,electrical,routing,placement``
on this layout passed all ten checks, and runs with ``--only antenna`` and
``--only equiv,structure`` passed their checks too::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   output_setup/func/slow_1p08V_125C 0.40661 ns, main_data[68] to m_pix_tuser[4]
   output_hold/func/fast_1p32V_m40C  0.12042 ns, s_axil_rdata[21]

Flat timing (``make flat-timing`` on these sign-off outputs and the
partition's sign-off data, with the layout's Liberty release since 2f68795)
passed. We ran it again on the signed-off layout of *Sign-off of both
levels* with the same script and partition data, so that both columns
compare alike.

.. list-table:: Drain stream, worst slack (ns)
   :header-rows: 1

   * - Timing
     - Signed-off layout
     - This layout
   * - top sign-off, setup at the slow corner
     - +0.236 (``m_pix_tdata[2]``)
     - +0.407 (``m_pix_tuser[4]``)
   * - top sign-off parasitics, hold at the fast corner
     - +0.124 (``m_pix_tdata[55]``)
     - +0.124 (``m_pix_tdata[61]``)
   * - flat, setup at the slow corner
     - +0.131 (``m_pix_tdata[2]``)
     - +0.300 (``m_pix_tuser[4]``)
   * - flat, hold at the fast corner
     - +0.056 (``m_pix_tdata[55]``)
     - +0.103 (``m_pix_tdata[61]``)

The hold figure on the top's own parasitics comes from a session of ours on
the sign-off SPEF, since sign-off lists only the worst output, a register-port
output. The top's worst register hold at sign-off is +0.092 ns inside
``u_ingress`` (+0.099 ns before), and flat timing's worst hold, +0.056 ns,
lies on SRAM paths inside the partitions. The flow counts 24,593 cells and
563,578 um2 of cell area, against 24,750 and 564,106 um2 with the mouth
fixed alone.

Not run
=======

The whole sign-off was not run on this layout: DRC, LVS, the gate-level
benches, crossings, power and IR drop are open for it. The GDS was merged
(``make top-gds``) but not checked.

.. image:: pictures/edu_top_route_2.png
   :width: 60%

With the fixed partition
========================

The partition of RTL commit eece16e, with its new SRAM clock leaves and
views written at each corner's extraction, changed what repair does in the
top. The first global route still had no overflow, but after repair and
antenna repair two gcells in the spine's densest area (1562, 1598 um and
1872, 1620 um, the first among the ingress FIFO's nets) were one vertical track over each,
and the gate at 0 stopped the stage::

   Global route overflow after antenna repair: 2 tracks
   violation type: Vertical congestion   capacity:18 usage:19

.. list-table:: Attempts on the fixed partition, global route after antenna repair
   :header-rows: 1

   * - Set-up
     - Overflow (tracks)
   * - as above
     - 2
   * - three more rounds of incremental reroute
     - 2
   * - a full global route from scratch after repair
     - 43
   * - spine at 0.55 on Metal2 instead of 0.65 (adopted)
     - 0

The spine's Metal2 gives the vertical room, and both reroute set-ups were
dropped. With 0.55 the route stage has no overflow at any of its three
checks and detailed routing ends with no violation. Setup at the slow
corner and hold at the fast corner then read +0.410 and +0.089 ns in the
flow, and +0.381 and +0.113 ns at sign-off (*Sign-off from a clean
checkout*), which ran the whole sign-off on this layout.
