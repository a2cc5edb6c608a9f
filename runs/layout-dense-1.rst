================================
Layout of the area recovery
================================

Release 5.0 takes release 4.1's netlists to the outline of its own tables
(``make outline-5.0``, *Twinberry-EDU specification*, section Area
recovery): a partition die of 1,176.00 x 1,077.30 um with 10 um halos and 18
rows in each bank channel, and a top die of 2,859.84 x 2,199.96 um. Its
levels are ``quad_dense`` and ``top_dense``, whose settings include release
4.1's. Every run below was made in our own build on 8 threads. Each
partition trial took under a minute to the routed database, and the top
about seven.

The partition
=============

The first placement at release 4.1's settings with the placement density
raised to 0.65 (the rows outside the halos hold 54% of cells at the start,
against 43% in release 4.1) put 29,300 um2 into each channel, 60 to 62% of
its rows, and the trial global route before the tree had no overflow. The
route stage's first global route, after the tree and repair, did:

.. code-block:: text

   Global route overflow: 4 tracks
     gcell 72 31 at (518.40, 223.20) um: Metal3 18 of 17 tracks; horizontal edge 1 over (Metal3, Metal5)
     gcell 72 37 at (518.40, 266.40) um: Metal3 18 of 17 tracks; horizontal edge 1 over (Metal3, Metal5)
     gcell 110 99 at (792.00, 712.80) um: Metal4 16 of 15 tracks; vertical edge 1 over (Metal2, Metal4)
     gcell 144 61 at (1036.80, 439.20) um: Metal2 16 of 15 tracks; vertical edge 1 over (Metal2, Metal4)

Two gcells lie in the lower channel, whose busiest cross-section in the
trial had 170 of 171 Metal3 tracks and 161 of 171 Metal5 tracks in use. The
other two lie in the band's middle, which the placer had packed to its
limit beside empty corners (congestion map below).

.. image:: pictures/edu_quad_dense_congestion.png
   :width: 400

At 0.60 the band filled its corners and its two gcells cleared. The spare
insertion first stopped on its 250 um reach, measured from a cell that
global placement had left in the 10 um halo between banks 1 and 2, where no
row runs (``u_drain_out._0478_`` at 460.3 535.1 um, 283.6 um). The reach
now skips cells in a halo as it skips those over a macro, since the
legalizer moves both, and the final spares check measures legal places.
The route then stopped 4 tracks over on the upright edges of the column's
west edge, gcells 0 28 to 0 30:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:clknet_leaf_0_core_clk net:net239 net:net933 net:net935 net:net950
     comment: capacity:5 usage:7 congestion:2
     bbox = (0.0000, 216.0000) - (7.2000, 223.2000)

Those nets join the two channels or the band's south end to the lower
channel. With the channel's horizontal tracks full they crossed the SRAM
on Metal5 and came down where the column's 2.40 um margin leaves a few
upright tracks.

Two ideas failed. A region derating of 0.35 on Metal3 over both channels
adds to the layer's 0.5 rather than replacing it, and the first route ended
477 tracks over at 0.60 and 202 at 0.65. A placement blockage holding the
channels' rows to 50% sent bank logic to the band, but the rows beside the
halos then had no room under the read-data pins, and placement stopped with
a read-data flop more than 50 um from its pin.

The fix is the channels' horizontal capacity. Derating Metal3 by 0.4
instead of 0.5 gives each gcell 20% more Metal3 tracks. At 0.65 and at 0.60
every global route of the stage then ended with no overflow and detailed
routing with no violation. The flow's figures at the end of the stage:

.. code-block:: text

   density  setup WNS  hold WNS  cell area
   0.65     +0.295 ns  +0.078 ns  363,012 um2
   0.60     +0.298 ns  +0.133 ns  361,454 um2

We kept 0.60 and Metal3 at 0.4 (``flow/quad_dense/settings.mk``).

The overflow reading after an incremental route
================================================

The route stages' reading now adds the router's own count with routed nets
held to their wires (``ROUTE_OVERFLOW_WIRES``; *Tools*, section Overflow that incremental routing inherits). By
that count the partition's route stopped after the constant trees, the
incremental session that resizes the scan enable's tree after detailed
routing:

.. code-block:: text

   Global route overflow after the constant trees: 128 tracks
     router, routed nets on their wires: 128 tracks on 121 gcell edges, worst gcell 45 112 at (324.00, 806.40) um: horizontal edge 2 over (Metal3, Metal5); Metal3 20 of 18 tracks

That session's route saw the other nets' global routes, not the wires that
detailed routing had laid, and put the tree's nets over edges that the
wires already filled. Both dense levels now hold the routed nets to their
wires for every incremental session after detailed routing
(``ROUTE_INCREMENTAL_ON_WIRES``). Every route of the stage then ended with
no overflow by either count, but the constant trees got no new size, and
the partition's sign-off on that layout failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 100 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer632/A 1.064 ns (at most 1), rebuffer631/X 1.009 ns (at most 1)

``rebuffer631`` is a buffer of the scan enable's tree in the upper channel,
and its net runs 490 um down the column's west edge to ``rebuffer632`` in
the lower one. The tree's sizing reads each net's routed length from its
wire, which a session that holds the nets leaves out of reach, so every
length read zero. The lengths are now taken before the session opens. The
tree's 28 cells are sized as before, and the routes after the constant
trees and their detailed routing end with no overflow by either count.

A corridor beside the column
============================

The partition's sign-off on that layout failed ``electrical`` again, on
another net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _3259_/A 1.04 ns (at most 1), _3258_/B 1.04 ns (at most 1)

``net930`` runs from a repair buffer (``sg13g2_buf_2``) at the lower
channel's west end to two gates at the upper channel's west end, 490 um
apart, over 2,109 um of wire. Four more nets of 1.7 to 2.5 mm joined the
two channels' west ends the same way. Once the routed nets were held to
their wires, the column's west edge, whose 2.40 um margin leaves about five
upright tracks, was seen to be full, and those nets went round through the
band.

Two fixes were tried on the flow side and did not remove the nets. The
router's repair on extracted wires with slews held under 0.88 ns, and then
0.75 ns, found one pin over and left ``net930`` on its ``buf_2``: the
flow's nominal extraction reads a 2 mm net well under sign-off's slow
corner, which takes 12% more capacitance. A repair limit of 800 um of wire
a net buffered one of them at the column's corner, and the wire still went
round (2,044 um).

The outline fixes the cause. The column now stands one halo (10 um) east of
the core's west edge, so the corridor beside the SRAMs holds no row and
gives the channels' west ends upright tracks. The band is 10 um narrower
(465.71 um). With Metal3 at 0.4 the lower channel's first route then ended
a track over:

.. code-block:: text

   Global route overflow: 1 tracks
     router, routed nets on their wires: 1 tracks on 1 gcell edges, worst gcell 73 40 at (525.60, 288.00) um: horizontal edge 1 over (Metal3, Metal5); Metal3 18 of 17 tracks

At 0.35 every route ended with no overflow by either count, the longest
net between the channels is 1,403 um on an ``sg13g2_inv_8``, and sign-off's
``parasitics``, ``electrical``, ``corners`` and ``slack`` passed on the
layout (40 s run, ``--only``). The flow ends at setup +0.300 ns and hold
+0.123 ns.

The top
=======

The top on the dense partition's views placed at 89.5% utilization with a
spine use of 43.6% (41.3% in release 4.1), and its spare clusters reach
every cell within 220.3 um. Before the fixed reading its route stage ended
with no overflow at any route. With the router's count and held sessions,
and the partition of the corridor, the repair on extracted wires ended a
track over at the spine's east edge, above the east channel:

.. code-block:: text

   Global route overflow in repair on extracted wires: 1 tracks
     router, routed nets on their wires: 1 tracks on 1 gcell edges, worst gcell 231 135 at (1663.20, 972.00) um: vertical edge 1 over (Metal2, Metal4, TopMetal1); Metal2 16 of 15 tracks

The spine keeps release 4.1's width and content on a core 121 um shorter.
Metal2 is derated by 0.4 instead of 0.45 in the spine. The route then went
through, but the root delay, which brings the mean ``core_clk`` arrival to
its target, missed:

.. code-block:: text

   core_clk root delay: 4.066 ns to 4.159 ns, target 4.113 ns
   core_clk root delay: 4.204 ns to 4.113 ns, target 4.113 ns
   core_clk root delay: 4.183 ns to 4.117 ns, target 4.113 ns
   Error: route.tcl, 542 the root delay leaves the mean core_clk arrival at 4.207 ns for sign-off, +0.049 ns from its target

In a session that holds the routed nets, each round's new cells at the
clock root came out 0.045 to 0.07 ns later than the round had timed them.
The root delay's rounds now route without holding the nets, as in release
4.1, and the first two rounds landed at 4.151 and 4.112 ns (flow's
extraction; the target allows for sign-off's 0.045 ns). Every route of the
stage ended with no overflow by either count.

First sign-off
==============

Both levels were signed off once before the fixed overflow reading (the
partition placed at 0.60 with Metal3 at 0.4). Every check passed except the
run record, which a first run of a level cannot have, and at the top the
``levels`` check, which reads the partition's verdict:

.. code-block:: text

   SIGNOFF FAIL edu_quad_dense (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL edu_top_dense (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

.. code-block:: text

   level           setup      hold       power      die             cells        wire
   edu_quad_dense  +0.294 ns  +0.109 ns  19.34 mW   1,266,905 um2   362,428 um2  1,181,122 um
   edu_top_dense   +0.108 ns  +0.073 ns  100.31 mW  6,291,534 um2   582,125 um2  2,205,741 um

Final layouts
=============

With the corridor, Metal3 at 0.35 in the partition and Metal2 at 0.4 in the
top's spine, both levels were signed off in our build at commit 04d88dd,
each with ``--record`` so that its first run has a row to compare with:

.. code-block:: text

   SIGNOFF PASS edu_quad_dense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_dense: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   level           setup      hold       power      die             cells        wire
   edu_quad_dense  +0.296 ns  +0.112 ns  19.50 mW   1,266,905 um2   363,350 um2  1,181,256 um
   edu_top_dense   +0.166 ns  +0.045 ns  100.75 mW  6,291,534 um2   577,380 um2  2,182,562 um

``make dense-checks`` passed on the same build, and the strict antenna deck
found no marker on the top's GDS. The figures of release 5.0 are those of
*Sign-off of release 5.0, clean run*, which rebuilt these layouts byte for
byte.

.. image:: pictures/edu_top_dense_5.0.png
   :width: 600

.. image:: pictures/edu_quad_dense_5.0.png
   :width: 400

What was not tried
==================

Halos of 5 um on the pin edges, which the analysis found enough for 97% of
the pin access and which would give each channel 20 rows, were not routed.
Fences holding each bank's logic to its own channel and the band were not
tried, since the corridor removed the long nets between the channels.
