===============================================
Trial placement of the compact top, top_compact
===============================================

This run judges the compact top's floorplan at placement and at a trial
global route. The die is 3,017.28 x 2,320.92 um (1.300:1) with four placed
``edu_quad_compact`` partitions, a spine of 503.04 um and channels of
37.80 um. The top was built with ``make top_compact-place`` at commit 17bbebb,
and ``make top_compact-trial`` routed a copy of its placed database in memory
with the routing stage's resources (the spine's layer adjustments as regions,
none over the channels). Timing is at the slow corner on placement estimates
with ideal clocks. The release top went through the same trial
(``make top-trial``) for comparison.

The trial route has no overflow anywhere, and the west channel, which carries
the 130 event nets, has a tenth of its horizontal tracks left at its busiest
point. The spine and channels need no change before the clock tree.

Spine and channels
==================

The top's own cells with their scan flops (487,235 um2) fill 41.9% of the
spine at the floorplan, against the plan's 43%, because the spine came out
503 um wide rather than 486 um. Placement brings the spine to 44.7%. The
channels hold only the port buffers at their mouths (157 cells west, 201
east).

::

   spine at floorplan      41.9 %  (own cells over the spine)
   spine                   1257.12 3.78 1760.16 2317.14 um, 21996 cells, 520265 um2, 44.7 % as placed
   overflow                0 tracks
     west channel              0 tracks over;   700 gcells,    0 at 100 %, fullest  96.9 %
     west mouth                0 tracks over;     4 gcells,    0 at 100 %, fullest  77.8 %
     west turn                 0 tracks over;     9 gcells,    4 at 100 %, fullest 100.0 %
     east turn                 0 tracks over;     9 gcells,    5 at 100 %, fullest 100.0 %
   busiest cross-section, west channel: x 518.40 um, Metal3 76/86, Metal5 76/86

Here a mouth is the channel's gcell column at the die edge, and a turn is the
spine's first gcell column beside the channel, from two gcells below it to two
above, where the streams turn into the spine. The mouths are at most 78%
full. The fullest gcells of the die are at the east turn (x = 1,749.6 um,
y = 1,123 to 1,188 um), where Metal2 to TopMetal1 are all full but none is
over. It is where the east channel opens into the spine beside the pins of
``u_quad1`` and ``u_quad3``. That column is the first place to watch once the clock tree and
the hold cells are in. TopMetal1 is full in about half of the spine's gcells
at the trial, since the grid and its adjustment leave two tracks a gcell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release top
     - Compact top
   * - Die (um)
     - 3,302.40 x 2,540.16
     - 3,017.28 x 2,320.92
   * - Spine width (um), utilization at floorplan / placed
     - 485.76, 39.5% / 42.4%
     - 503.04, 41.9% / 44.7%
   * - Overflow (tracks)
     - 0
     - 0
   * - Gcells at 100% in the west / east channel
     - 194 / 194
     - 0 / 0
   * - West channel, busiest cross-section (Metal3, Metal5)
     - 75/86, 74/86
     - 76/86, 76/86
   * - Setup WNS, estimates / global routes (ns)
     - +0.323 / +0.645
     - +0.916 / +1.006

The release top's channels had 194 gcells each at 100% but no overflow. We
did not look into why the compact channels have none.

Worst paths
===========

The worst path is the event input's valid into the data bits of the port
register by the west mouth. The other groups have more
room::

   event input
     +0.916 ns  core_clk     s_evt_tvalid -> u_ingress.u_port.main_data[83]$_DFFE_PP0P_/D
   events to the partitions
     +2.287 ns  core_clk     u_quad3/evt_ready -> u_ingress.g_queue[3].u_fifo.out_data[3]$_DFFE_PP0P_/D
   crossbar
     +3.586 ns  core_clk     u_crossbar.g_source[3].u_skid.main_data[17]$_DFFE_PP0P_/Q -> u_quad1/xi_pixel[5]
   drain from the partitions
     +3.101 ns  core_clk     u_quad0/drn_valid -> u_drain.g_part[0].u_skid.main_data[8]$_DFFE_PP0P_/D
   drain output
     +1.742 ns  core_clk     u_drain.u_stream.main_data[39]$_DFFE_PP0P_/Q -> m_pix_tdata[39]

In the release top the worst path was ``m_pix_tready`` into the drain
stream's register (+0.323 ns), which in the compact top is not among the
five worst.

Not checked
===========

The partitions are seen through their views, so the trial shows no path
inside them. There is no clock tree, no hold repair and no diode at the
partition pins, all of which add cells to the spine and its turns. Setup
rests on placement estimates with ideal clocks, and nothing here was
detail-routed.

.. image:: pictures/edu_top_compact_trial_congestion.png
   :width: 48%

.. image:: pictures/edu_top_compact_trial_spine.png
   :width: 48%

The close-up covers the spine from 250 um below the channels to 250 um above
them, in the same colours as the congestion map of *Trial placement of the
compact partition, quad_compact* (green from 60%, yellow at 80%, red at 100%).
