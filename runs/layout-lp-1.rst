=========================================
Layout of the low-power spin, first run
=========================================

The spin's two layout levels are ``quad_lp`` (the partition) and ``top_lp``
(the top with four placed ``quad_lp`` partitions). They take the netlists
that ``make synth`` builds from rtl/, start from the compact levels'
settings, and read the die, the core, the SRAM and partition places and
every signal pin from release 2.0's committed outline tables
(``flow/common/outline.tcl``), as *Twinberry-EDU design review*, row L3,
asks. The runs below were made in our own build on 8 threads. The first
pass used release 2.2's netlists to get a baseline. The second used the
netlists of the RTL power changes (queue entries, skid buffers and queue
outputs, bank pipeline, rtl/ of commit 43a7cd6) with the flow of commit
cb3e95f.

.. image:: pictures/edu_top_lp.png
   :width: 600

.. image:: pictures/edu_quad_lp.png
   :width: 400

Floorplan from the tables
=========================

On release 2.2's netlists both floorplans equal release 2.1's. The
partition's floorplan DEF is byte for byte release 2.1's, and the top's has
the same pins, rows, blockages and partitions. The partition then routed to
release 2.1's final DEF (a900764293b8) and LEF view. On the netlists of the
power changes the outline stays and the utilization moves with the cells:

.. code-block:: text

   outline       doc/outline_2.0/edu_quad_compact
   core          1249.92 x 1130.22 um, die 1254.72 x 1137.78 um
   cells         318262 um2 with scan flops
   utilization   65.2 %

The outline check passes on both levels, placed and final, and both LEF
files equal release 2.0's (``make lef-compare``, 314 and 339 pins).

Clock trees
===========

The tree builder's leaves aimed at the libraries' pace, 83.6 ps at the
registers. In release 2.1's partition that gave 1,175 tree cells in ten
levels for 3,049 sinks: an inverter pair behind each of the 423 clock
gates, though a gate could drive its five or six flops itself, and 334
cells with a single load. With the leaves aiming at 0.15 ns
(``CTS_LEAF_SLEW``, the tree builder's ``-max_slew``) the clusters fill:

.. code-block:: text

   [INFO CTS-0018]     Created 583 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 7.
   [INFO CTS-0901]  Latency 1100.9 - 1352.3 ps, skew 251.3 ps, largest slew at a register 153.4 ps

We tried 0.12, 0.15, 0.17, 0.2 and 0.25 ns and ``-no_inverters`` at the same
placement, each priced with release 2.2's workload activity at the typical
corner. At 0.12 ns the tree kept 1,117 cells, ``-no_inverters`` kept 730
and cost more power, and above 0.15 ns the tree's power hardly fell while the
slew at the registers rose towards sign-off's 150 ps limit at the typical
corner. The top's tree, 6.37 mW in release 2.2, aims at 0.15 ns as well,
where it saves power in smaller cells rather than fewer.

On the netlists of the power changes and at the same placements, the leaf
setting moves these estimates (cells of the tree below the root, workload
activity of the sign-off run below):

.. list-table::
   :header-rows: 1

   * - level
     - tree cells, libraries' pace
     - at 0.15 ns
     - tree power, libraries' pace
     - at 0.15 ns
   * - partition
     - 1,280
     - 610
     - 3.25 mW
     - 2.75 mW
   * - top
     - 1,236
     - 1,132
     - 5.64 mW
     - 4.07 mW

That is about 3.4 mW for the block (four partitions and the top). The
registers' own power fell by about 0.04 mW a partition and 0.10 mW in the
top with the slower edges.

Mean arrival
============

Port budgets count from the mean ``core_clk`` arrival at the top's
registers, which must stay within 0.05 ns of release 2.2's 4.158 ns at the
slow corner (row L5). The root delay cells came in whole cells on
estimates, and the first top read 4.065 ns at sign-off. The route stage
now sizes the root delay cells after its last detailed route, with one more
cell at the pin as an option, routes the change, extracts again and
repeats until the mean is within 0.02 ns of the target. It reads the mean
with the slow corner's capacitance scaled by 1.12, as sign-off extracts it.
Sign-off still read 0.035, 0.060 and 0.041 ns more than that on three tops,
and the flow takes the middle, 0.045 ns:

.. code-block:: text

   core_clk root delay: 3.958 ns to 4.134 ns, target 4.113 ns, cells sg13g2_dlygate4sd3_1, ...
   core_clk root delay: 4.161 ns to 4.112 ns, target 4.113 ns, cells sg13g2_dlygate4sd1_1, ...
   mean arrival  core_clk 4.018 ns, about 4.160 ns at sign-off for a target of 4.158 ns

Sign-off read 4.160 ns on that top. The root delay still supplies most of
the arrival: the partitions' tree latency rose from 1.155 to 1.502 ns and
the top's tree balances against it.

What failed
===========

- The top's global route after hold repair ended a track over at the
  spine's corner with the west channel in three runs (gcells 174 158 and
  177 157, upright edges with 5 tracks). The streams turn there into the event
  ingress, and column 177 lies under the spine's first TopMetal1 strap,
  whose via stacks take its upright tracks. Cells within 60 um of each
  channel mouth are now held to 40 % and Metal4 is derated by 0.1 in place
  of 0.15 in the top. Moving the TopMetal1 straps 30 um also cleared it,
  but the grid then added TopMetal2 repair straps, which are supply pin
  shapes, and the outline check failed on 116 pin rows, so the straps stay.
- Sign-off's electrical item failed on the top: ``rebuffer1598`` had been
  sized down from ``buf_4`` to ``buf_1`` by setup repair at the global
  routes and drove 648 um of the west channel, 1.053 ns at the slow corner
  against 1 ns. The repair on extracted wires reads nominal capacitance, so
  it now holds slews under 0.88 ns (``ROUTED_MAX_SLEW``). The same limit at
  every stage cost 131 more cells.
- Sign-off's electrical item failed on the partition of the power changes:
  a ``buf_1`` of a tie-high tree drove 756 um to nine ``RESET_B`` pins,
  1.019 ns. The sizing of constant trees that the top had moved to a common
  script, now follows inverters too, and runs in the partition's route
  stage as well (35 cells upsized).

Results
=======

Release 2.2 is the clean run of commit e6a7447. The spin's figures are
sign-off's ``--only power,slack,clocks,electrical`` runs on the final DEFs
d1e7ac39b418 (partition) and 930d1e152541 (top), all four items passing, and
the own scripts on their extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 3.0, this run
   * - partition utilization at floorplan, placed
     - 65.0 %, 67.0 %
     - 65.2 %, 67.2 %
   * - partition setup, slow corner
     - +0.774 ns
     - +0.702 ns
   * - partition hold
     - +0.095 ns
     - +0.065 ns
   * - top setup, slow corner
     - +0.460 ns
     - +0.483 ns
   * - top hold
     - +0.097 ns
     - +0.096 ns
   * - flat setup, slow corner
     - +0.250 ns
     - +0.308 ns
   * - flat hold, fast corner
     - +0.095 ns
     - +0.065 ns
   * - mean ``core_clk`` arrival, slow corner
     - 4.158 ns
     - 4.160 ns
   * - insertion, skew (slow corner)
     - 4.416 ns, 0.308 ns
     - 4.479 ns, 0.297 ns
   * - SRAM leaf skew
     -
     - 0.020 ns at most
   * - views against flat
     - 0.054 ns
     - 0.046 ns
   * - partition tree cells, clock network cells
     - 1,175, 1,622
     - 610, 1,129
   * - partition tree power
     - 3.367 mW
     - 2.513 mW
   * - top tree cells, tree power
     - 1,101, 6.370 mW
     - 1,132, 3.700 mW
   * - partition power
     - 19.248 mW
     - 16.931 mW
   * - top's own cells
     - 34.422 mW
     - 20.242 mW
   * - global route overflow, every route
     - 0
     - 0
   * - spare reach, partition and spine (250 um allowed)
     - under 250 um
     - 215.6 um, 196.9 um

The block comes to 20.242 + 4 x 16.931 = 87.97 mW. Sign-off's top run did
not count the partitions, because their run stood in a folder of its own,
so that sum is ours. Most of the fall is the RTL's, and the clock trees
take about 3.4 mW of it.

GDS repeatability
=================

The GDS writer no longer stamps dates. A second build of both levels from
the same netlists, in an empty build folder, gave the same files:

.. code-block:: text

   d1e7ac39b4180b8df01ad60a464259ca0399efff52e949bf2becb149c299a3fc  quad_lp/final/edu_quad.def
   dc7af0ed728370675d42d2b7911005dfaae7a70a3966a0f7cfae9aa0d9b5069b  quad_lp/final/edu_quad.gds
   930d1e15254190b4ea1cb05caa62c0ac4be26f6041dc11c3fb28cd51565015d8  top_lp/final/edu_top.def
   e3cfe261793e548c5528df9f37411fac02426228a6ffa8d509cde9db94588042  top_lp/final/edu_top.gds

The partition's LEF view and slow Liberty view were equal as well.

Not checked here
================

No whole sign-off run was made, so DRC, LVS, antennas, IR drop, the
gate-level runs and the top's power with its partitions counted are open.
The own scripts for scan shift, the four-state run and the IR sum were not
run. The top's global route keeps little room at the north pin edge and the
west channel mouth: with release 2.1's partition views, or with the
libraries' pace in the tree, the top's first route on these netlists ended
up to 12 tracks over there. Both are not this level's inputs, but a later
netlist may need the same care. The root delay's offset to sign-off is
measured, not derived, and moved by 0.025 ns between runs.
