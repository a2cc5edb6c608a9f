=============================================
Spare insertion in the compact levels
=============================================

This record covers the first insertion of spare clusters into
``edu_quad_compact`` and ``edu_top_compact`` for release 2.1, at commits
cb59ebd (first mix) to ba1de49 (the mix with one ``a22oi``, and the
routing settings of the same commit). The figures below are from the build
of ba1de49. The insertion is ``flow/common/spares.tcl``, sourced by the
placement stage right after the first global placement when the level's
settings hold a ``SPARE_MIX``. The cluster mix and its reasons are in
*Twinberry-EDU specification*, section Spare cells.

How a cluster finds its place
=============================

Each level's settings give a grid per region. In the partition these are
3 x 5 points over the logic band east of the SRAM column and 2 points along
each bank channel. In the top they are 3 x 9 points over the spine, plus one
anchor at the median place of the registers behind each port group
(``s_evt_*``, ``m_pix_*``, ``s_axil_*`` and ``sync_*``, through at most four
cells). From each point, the script searches the site grid within 40 um for
the cluster's box (4 rows of 3.78 um, 42.24 um wide, 43.68 um in a bank
channel) that covers the least cell area left there by the global
placement, with a small charge for the distance. Boxes never overlap a
macro's halo, a blockage or another cluster. The cells go straight onto
legal sites as FIXED, the ties first, and the logic spares and ties are
also ``dont_touch``. The incremental global placement, the repairs and the
legalizer then work around them.

Whitespace
==========

"Covered" is the cell area of the global placement that had to make room
for a cluster, out of a box of about 650 um2:

.. list-table:: Whitespace at the clusters, build of ba1de49
   :header-rows: 1

   * - Level
     - Clusters
     - Moved from grid point, at most
     - Covered, at most
     - Covered, sum
   * - ``edu_quad_compact``
     - 19
     - 67.0 um (``c00``)
     - 306 um2 (``c00``)
     - 3,593 um2
   * - ``edu_top_compact``
     - 31
     - 65.7 um (``axil``)
     - 286 um2
     - 4,746 um2

The densest boxes are those along the bank channels and those near the
middle of the band and spine, where about half of the box was occupied.
The boxes near the spine's ends and at the band's edges were almost empty.
After the insertion the partition places at 67.0%, against 66.5% without
the spares:

.. code-block:: text

   utilization   67.0 %
   spare area    6926 um2
   without spares 66.5 %

Reach
=====

The insertion reports the worst distance from a cell to a cluster's
centre on the global placement, and the spares check measures it on the
legalized and final layouts to the nearest cluster's box:

.. list-table:: Reach, build of ba1de49 (250 um allowed)
   :header-rows: 1

   * - Level
     - Insertion, to a centre
     - Placement
     - Final, all cells
     - Final, flops to a spare flop of their clock
   * - ``edu_quad_compact``
     - 239.9 um
     - 213.1 um
     - 216.2 um (``hold5333`` to ``c01``)
     - 209.0 um (``core_clk``)
   * - ``edu_top_compact``
     - 235.3 um
     - 209.8 um
     - 204.4 um (``rebuffer2145`` to ``s17``)
     - 201.8 um (``core_clk``), 212.5 um (``axil_clk``)

At the top the reach is taken over the spine, and the 906 cells of the
channels (port buffers, their hold cells and the partition diodes) are left
out and named in the check's report. The insertion itself stops on a reach
over 250 um. Its figure leaves out cells that the global placement still
had over a macro (26 in the partition), since the legalizer moves them.

Pictures
========

Clusters on ``core_clk`` are red and those on ``axil_clk`` blue. Anchors
have a black frame.

.. image:: pictures/edu_quad_compact_spares.png

.. image:: pictures/edu_top_compact_spares.png

Both pictures are from ``make quad_compact-spares-picture`` and
``make top_compact-spares-picture``, drawn over the placement DEF.

Scan and clock
==============

The spare flops join their domain's chains in placement order. In the
partition, chains 0 and 1 went from 1,501 and 1,502 flops to 1,520 and
1,521. At the top, chain 8 (``axil_clk``) holds the two flops of the
``axil`` cluster and ends on ``spare_axil_sdfrbp_1``. A spare that would
stand next to a synchronizer's first stage moves along the chain to the
nearest place between two other flops. The spare flops take their domain's
clock port net before the tree and are ordinary sinks of it; the clock
tree stage sets them ``dont_touch`` once the tree is built.

Problems met
============

- The database refuses to connect a pin of a ``dont_touch`` instance, so
  the spare flops could not be ``dont_touch`` before scan stitching. They
  stay free until the tree is built, as planned.
- On the global placement a few timing buffers lie over an SRAM. The first
  reach figure (303 um) was such a buffer, so the insertion's figure now
  leaves those cells out and counts them.
- With the ``a22oi`` added, the compact top's first global route ended one
  track over on Metal2 in the spine's corner gcell at the west channel's
  mouth. The routing settings of ba1de49 (Metal2 at 0.45 in the spine, 0.5
  in the partition) are recorded in *Global routes of the compact levels,
  no overflow*.

Not checked here
================

Timing, power and sign-off of the levels with spares are in *Routed levels
of release 2.1* and *Sign-off of release 2.1, clean run*. The whitespace
figure is the global placement's cell area in the chosen box, not a
measure of how far the legalizer moved cells.
