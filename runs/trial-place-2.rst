======================================================
Trial placement of the compact partition, quad_compact
======================================================

This run judges the compact partition's floorplan (four SRAMs in one column
on the west edge, two bank channels of 118.96 and 117.18 um, the logic band
to the east) at placement and at a trial global route, before the clock tree.
The partition was built with ``make synth-compact quad_compact-place`` at
commit 17bbebb, and ``make quad_compact-trial`` then read its placed database
and routed a copy of it in memory with the routing stage's layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). The trial writes only to
``build/quad_compact/trial``. Timing is at the slow corner on placement
estimates with ideal clocks, so hold is not judged here. For comparison the
same trial was run on the release partition (``make quad-trial``) at 53%.

The floorplan holds at 65%, the trial route has no overflow, and every bank
path meets setup with at least 0.84 ns to spare, so the column arrangement
needs no change before the clock tree.

Utilization and congestion
==========================

The floorplan counts 315,071 um2 of cells with their scan flops and
602,601 um2 of macros over a core of 1,249.92 x 1,130.22 um, which is
65.0%. Placement adds port buffers and repair cells and ends at 66.5%. Each
bank channel's rows between the halos are about 47% full. Half of their
cells belong to the two banks that face across the channel, and most of the
rest is the forward's adder, which synthesis flattened to the partition's own
level, and repair buffers.

::

   floorplan               65.0 %  (315071 um2 cells with scan flops, 602601 um2 macros)
   placed                  66.5 %  (336542 um2 cells)
   channel g_bank[0]-g_bank[1]  2.40 810.27 687.89 899.23 um, 1614 cells, 28546 um2, 46.8 % as placed
   channel g_bank[2]-g_bank[3]  2.40 238.55 687.89 325.73 um, 1566 cells, 28257 um2, 47.3 % as placed
   overflow                0 tracks
   gcells clear of blocks  15300, 1822 at 90 % or more of a direction's tracks, 268 at 100 %

The map below shows, for each gcell clear of the macros, the share of the
fuller direction's tracks in use, counting the tracks that the adjustments
and blockages take. Green starts at 60%, yellow is 80%, red 100%, and
magenta would mark overflow (there is none). The adjustments alone take
about 40% of a gcell. The upright stripes every 60 um are the rail stacks
under the TopMetal1 straps, which take Metal2 to Metal4. The fullest gcells
lie by the pins on the east edge around y = 580 to 610 um, where all four
layers are full. In the channels the crowding peaks at the mouth of the lower
channel (x = 554 um), with no gcell over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release partition (53%)
     - Compact partition (65%)
   * - Core (um)
     - 1,401.12 x 1,239.84
     - 1,249.92 x 1,130.22
   * - Utilization, floorplan / placed
     - 52.8% / 54.1%
     - 65.0% / 66.5%
   * - Overflow (tracks)
     - 0
     - 0
   * - Gcells at 100% / clear of macros
     - 117 / 21,639
     - 268 / 15,300
   * - Gcells with Metal2 full
     - 1,246
     - 1,923
   * - Setup WNS, estimates / global routes (ns)
     - +0.488 / +0.731
     - +0.776 / +0.764
   * - SRAM read to read-data flop (ns)
     - +0.847
     - +0.844
   * - Forward to port B (ns)
     - +1.829
     - +1.763

Bank paths
==========

The read-data flops stand in the row beside the halo, 18.37 um at most from
their A_DOUT pins, and the SRAM read into them is the tightest bank path at
+0.844 ns (bank 3, ``A_DOUT[29]``). The forward is the stage-2 logic of
``quad_bank``: the flags ``s2_forward_new`` and ``s2_forward_old`` choose
``written_1``, ``written_2`` or ``read_data``, ``s2_high`` picks the pixel,
``s2_inc`` is added with saturation, and the word goes to ``B_DIN`` and back
into ``written_1``. Its worst path starts at ``s2_high`` and runs through the
16-bit carry chain, about 20 gates. The address compare ends at
``s1_forward_new`` and ``s1_forward_old``::

   forward to port B
     +1.763 ns  core_clk     g_bank[3].u_bank.s2_high$_DFF_P_/Q -> g_bank[3].u_bank.written_1[6]$_SDFF_PP0_/D
   forward compare
     +1.571 ns  core_clk     u_router.second_phase$_DFFE_PN0P_/Q -> g_bank[0].u_bank.s1_forward_new$_DFF_PN0_/D
   from the read-data flops
     +1.845 ns  core_clk     g_bank[0].u_bank.read_data[0]$_DFF_P_/Q -> g_bank[0].u_bank.written_1[5]$_SDFF_PP0_/D
   to the SRAMs
     +2.486 ns  core_clk     u_router.second_phase$_DFFE_PN0P_/Q -> g_bank[1].u_bank.u_ram.u_macro/A_MEN

The worst paths through the channels are the reset recoveries of the forward
flags (+1.268 ns) and the saturation flags that leave the channel for
``sts_saturate`` (+1.544 ns). The partition's worst path overall is in the
scorer (``u_scorer.pass[1]`` to ``u_scorer.products[233]``, +0.776 ns),
followed by the port inputs ``drn_ready``, ``xi_valid`` and ``xo_ready``
(+0.784 to +0.824 ns).

Not checked
===========

The trial routes a placement without a clock tree, so it does not show the
tree's wires, the hold buffers in front of the SRAM inputs, or the crowding
that they add to the channels. Setup rests on placement estimates with ideal
clocks. Detailed routing was not run here, and the figures for the routed
partition stay with its own routed runs. The leaf skew of the SRAM read
clocks with the column is left to the clock-tree run.

.. image:: pictures/edu_quad_compact_trial_congestion.png
   :width: 60%
