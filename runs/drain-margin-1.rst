=======================================
Drain-output margin of the compact top
=======================================

The drain stream leaves the compact top at its east edge. Each of the 74
outputs (``m_pix_*``) is launched by a register of ``u_drain.u_stream`` at
the east side of the spine, crosses about 1.2 mm of the east channel on
long-wire buffers, and reaches its pin through an output buffer and the hold
cells that the route stage sizes on extracted wires. The constraints give the
outputs 3.75 ns of the period outside and a hold requirement of the
neighbour's lag (1.1 ns at the fast corner), so every output carries about
1.2 ns of hold delay at the fast corner, which is about 3 ns at the slow one.

Release 2.0 had +0.049 ns of flat setup at ``m_pix_tdata[25]`` (slow corner,
functional mode), against +0.233 ns at ``m_pix_tdata[18]`` in release 1.1.
This record traces that path, fixes its cause in the route stage's sizing of
the drain outputs, and shows the compact top at +0.261 ns on release 2.0's
layout and +0.266 ns on the layout with spare cells.

The path in both releases
=========================

Both releases launch the output from a ``sg13g2_sdfrbpq_2`` register in the
spine, 1.2 to 1.3 mm from the pin, and drive the channel with buffers of
their own sizing. Flat timing of release 2.0 at the slow corner::

   4.350 ^ u_drain.u_stream.main_data[25]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
   4.812 v u_drain.u_stream.main_data[25]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
   4.994 v rebuffer2266/X (sg13g2_buf_16)
   5.273 v rebuffer2267/X (sg13g2_buf_16)
   5.414 v output7340/X (sg13g2_buf_16)
   6.046 v hold11111/X (sg13g2_dlygate4sd3_1)
   6.780 v hold11112/X (sg13g2_dlygate4sd3_1)
   7.498 v hold11113/X (sg13g2_dlygate4sd3_1)
   7.628 v rebuffer11122/Y (sg13g2_inv_4)
   8.302 v hold11114/X (sg13g2_dlygate4sd3_1)
   8.481 v m_pix_tdata[25] (out)
   8.529   data required time
   0.049   slack (MET)

The same output of release 1.1 reaches its pin at 8.010 ns with 0.472 ns to
spare. Its hold slack at the fast corner is 0.177 ns, and that of release
2.0 is 0.340 ns:

.. list-table::
   :header-rows: 1

   * - m_pix_tdata[25], flat, slow corner
     - Release 1.1 (ns)
     - Release 2.0 (ns)
   * - clock at the launching register
     - 4.255
     - 4.350
   * - register, clock to output
     - 0.425
     - 0.462
   * - long-wire and output buffers
     - 1.135
     - 0.602
   * - hold cells and inverters to the pin
     - 2.194
     - 3.067
   * - required time
     - 8.483
     - 8.529
   * - setup slack
     - +0.472
     - +0.049
   * - hold slack, fast corner
     - +0.177
     - +0.340

The launching leaf comes 0.095 ns later and the capture reference 0.046 ns
later, which together cost 0.049 ns. The channel is driven by three ``buf_16`` in
release 2.0 and by smaller buffers in 1.1, 0.53 ns faster, and the hold cells
add 0.87 ns more. So of the 0.42 ns that this output lost, almost all is
hold delay beyond its need: the output kept 0.163 ns more hold slack at the
fast corner than in release 1.1, at about 2.6 ns of slow-corner delay for
each ns of fast-corner delay in these cells.

In the route stage's own timing on extracted wires the output stood at
+0.296 ns of hold, 0.116 ns above the stage's margin of 0.18 ns, with four
``dlygate4sd3_1`` on its path. The sizing round tries one or two cells at a
time, and the next size down of any of them (``dlygate4sd2_1``) takes about
0.13 ns off, which would put it under the margin. The inverter pairs that the
setup repair had put on the path are not sizes it tries, and the long-wire
buffers only grow. So no change was kept and the output stayed 0.116 ns over.
Every other drain output ended within 0.061 ns of the margin.

Of the 0.184 ns between the two releases' worst flat setup, this outlier
accounts for 0.123 ns. The other 0.061 ns is the level of the remaining
outputs, the next being ``m_pix_tdata[32]`` at +0.172 ns.

The margin itself
=================

The margin of 0.18 ns comes from the release top, where flat timing read the
drain outputs' hold 0.086 ns below the route stage's figure. We read both on
each layout (the stage's timing from its database and extraction, flat
timing from the sign-off extraction through both levels):

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat hold below the flow's, mean (ns)
     - At most (ns)
     - Flat setup below the flow's, mean (ns)
   * - release top (1.x)
     - 0.033
     - 0.073
     - 0.157
   * - compact top, release 2.0
     - 0.018
     - 0.059
     - 0.192
   * - compact top with spares
     - 0.003
     - 0.061
     - 0.182

On the compact top the margin therefore leaves the drain outputs 0.12 ns or
more of flat hold, 0.03 ns above the 0.089 ns that the partition's SRAM
inputs keep, and each 0.01 ns of that costs about 0.026 ns of setup.

Fix
===

Two settings of the compact top, both read by the route stage after
detailed routing:

- ``OUTPUT_HOLD_UNDERSHOOT = 0.08``: an output more than 0.08 ns above its
  margin, for which no resize keeps it above, takes the resize that leaves
  it least short, by at most 0.08 ns, once, and one more hold cell at its
  pin brings it back over the margin. The route stage takes this setting
  (commit 9a82068), and without it behaves as before.
- ``OUTPUT_HOLD_MARGIN = 0.15``: with flat timing at most 0.061 ns below
  the flow, the drain outputs keep 0.09 ns or more of flat hold, which is
  what the partition's SRAM inputs keep (0.089 ns).

No constraint, budget or limit changed. The outputs' hold requirement and
output delay are those of the constraints. A margin of 0.12 ns was also
tried and gave +0.395 ns of setup, but left the drain outputs 0.067 ns of
flat hold, below every other endpoint, so it was not kept.

After the fix the same output reads, flat at the slow corner::

   5.409 v output7340/X (sg13g2_buf_16)
   6.043 v hold11111/X (sg13g2_dlygate4sd3_1)
   6.468 v hold11112/X (sg13g2_dlygate4sd2_1)
   7.161 v hold11113/X (sg13g2_dlygate4sd3_1)
   7.959 v hold11114/X (sg13g2_dlygate4sd3_1)
   8.136 v m_pix_tdata[25] (out)
   0.393   slack (MET)

with +0.212 ns of hold at the fast corner. The route stage's log gives
``Drain output hold: 167 cells resized, 4 added, 1 outputs stepped under the
margin``.

Results
=======

Release 2.0's layout was rebuilt from commit f410aee with the route stage of
commit 9a82068, which gives its final DEF byte for byte (a6f5caeae288) when
the new setting is unset, and the settings were given on the make command
line. The layout with spares is that of commit a4896bf. Placement, the clock
tree and the global routes are the same in each pair of runs, because the
settings act only after detailed routing. Flat figures are those of the own
flat timing check, setup at the slow corner in functional mode, the drain
outputs' hold at the fast corner and the worst hold over both modes and
three corners. Sign-off figures are from ``signoff run --only
slack,electrical``, which times the top on the partition's views.

.. list-table::
   :header-rows: 1

   * - Run
     - Flat setup (ns)
     - m_pix_tdata[25] setup / hold (ns)
     - Drain hold, least (ns)
     - Flat hold, worst (ns)
     - Sign-off setup (ns)
   * - release 2.0
     - +0.049 (m_pix_tdata[25])
     - +0.049 / +0.340
     - 0.128
     - 0.079
     - +0.241
   * - release 2.0, undershoot only
     - +0.194 (m_pix_tdata[32])
     - +0.248 / +0.265
     - 0.125
     - 0.079
     - +0.386
   * - release 2.0, margin 0.15 only
     - +0.242 (m_pix_tdata[30])
     - +0.412 / +0.207
     - 0.104
     - 0.079
     - +0.434
   * - release 2.0, both settings
     - +0.261 (m_pix_tdata[32])
     - +0.393 / +0.212
     - 0.105
     - 0.079
     - +0.454
   * - spares, settings of release 2.0
     - +0.184 (m_pix_tdata[29])
     - +0.303 / +0.257
     - 0.130
     - 0.091
     - +0.380
   * - spares, undershoot only
     - +0.180 (m_pix_tdata[20])
     - +0.307 / +0.249
     - 0.134
     - 0.091
     - not run
   * - spares, margin 0.15 only
     - +0.230 (m_pix_tdata[50])
     - +0.413 / +0.220
     - 0.093
     - 0.091
     - not run
   * - spares, both settings
     - +0.266 (m_pix_tdata[2])
     - +0.409 / +0.221
     - 0.091
     - 0.091
     - +0.490

Flat timing passed in every run. On the layout with spares ``m_pix_tdata[25]``
did not stand out, because the placement changed around it, and the
undershoot alone changed the worst output by 0.004 ns. It is kept for the
outliers that the size steps leave, as in release 2.0.
The final DEF of release 2.0 with both settings is 186cac3b0254 and that of
the layout with spares ca4ba97d55e2. The route stage's cell area fell from
561,535 to 561,441 um2 on release 2.0's layout.

With both settings on each layout, the own scripts flat timing, views
against flat, clock insertion, the partition's leaf skew, scan shift, the
four-state run, the partition's outline and read-data flops and the top's
outline passed, and on the layout with spares also the outline check against
release 2.0 and the spares check of both levels. On release 2.0's layout
clock insertion read the same as before. Release 1.x rebuilt with the new route stage gives the same
DEFs (b01eac0be5bc, 33da9c94f7e1, 8ed57b92cc25).

Not checked and open
====================

- The layout with spares stops at its first global route with one vertical
  track over at the spine's west corner (x 1,252.8 to 1,260.0 um, y 1,137.6
  to 1,144.8 um), in the settings of commit a4896bf with or without these
  two. Its runs here allowed that track (``ROUTE_OVERFLOW_LIMIT = 1`` on the
  command line), and the router left no violation. The incremental routes
  after detailed routing still count 4 tracks over in memory on both
  layouts, unchanged by the fix.
- No whole sign-off run was made. The IR sum, which reads the sign-off
  run's drop report, was not run. On release 2.0's layout the fix resizes
  191 cells on the drain outputs' paths and adds one, and legalization moves
  184 cells.
- The route stage's setup on extracted wires reads the drain outputs 0.10
  to 0.30 ns better than flat timing. Its extraction gives the long channel
  wires well under half the sign-off extraction's resistance (411 against
  1,029 ohm on ``net2266`` of ``m_pix_tdata[25]``), and the clock at the
  drain registers comes about 0.12 ns later in flat timing. That offset is
  not corrected here.
