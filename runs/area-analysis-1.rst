=======================================================
Area analysis of release 4.1 before the area recovery
=======================================================

Release 5.0 puts release 4.1 on a smaller die, and the die's height is set
by the partition's SRAM column: four macros of 219.77 um, the 15 um halo
between banks 1 and 2, and the two bank channels. Before the outline
changes we measured what release 4.1's routed partition (``quad_hs``) and
top (``top_hs``) hold, so that the channel heights, the pin-edge halos and
the placement density of the dense partition can be derived from layouts
rather than from release 2.0's trial placement.

The figures come from ``make area-analysis`` at commit 5335b1f, run with
``AREA_BUILD`` set to the clean build of release 4.1 (the same layouts and
sign-off runs as the release). The tables below are copied from
``build/area/analysis.txt``.

How it was measured
===================

``scripts/checks/area_analysis.tcl`` reads each level's routed database
with the level's own flow settings and writes its outline, macros, rows
(as the placer sees them, after the cuts around the halos), every cell
with its master, area and centre, and for the partition the read-data
flops and the read-offset delay chains. ``scripts/checks/area_analysis.py``
places every cell in a region by its centre and names its unit by the
hierarchy prefix (``g_bank[2].u_bank``, ``u_drain``) or its kind (clock
tree, hold buffers, repair buffers, spares, read-offset delay cells).
Fillers are left out of every area. Cells whose name carries no unit
prefix are the partition's own top-level logic and are listed as
``(top level)``.

The regions are:

* the lower channel (between bank 3 and bank 2) and the upper channel
  (between bank 1 and bank 0), from SRAM edge to SRAM edge, across the
  SRAM column and its east halo (700.5 um of row);
* the band, the core east of the column and its halo, in thirds by height;
* at the top, the spine in thirds, the west and east channels between the
  partitions, and the mouths, the part of the spine within 100 um of its
  edge from 100 um below a channel to 100 um above it.

Density is given twice. "On rows" divides the cell area by the row area
outside the halos, which is what the placer counts (design review row
A3). "On core" divides it by the region's whole box, halos included.

The routed database keeps no gcell use, so the layout step drops the
detailed wires in its session and global-routes the placement again with
the level's layer adjustments (the partition) or its region adjustments
(the top). The route took the same adjusted resources as the routing
stage's own and used about the same share of them. It ran without the
constraints, so clock nets were routed as ordinary nets. Track use below
is the sum of use over capacity in each direction over the region's gcells
clear of macros and partitions, with use counting the tracks that the
adjustments take.

Timing is sign-off's: the partition's final netlist and slow-corner SPEF
(1.08 V, 125 C) with ``constraints/edu_quad.func.sdc``, clocks
propagated. Each endpoint is counted once with its worst path from the
start set.

``make area-analysis-bad`` shows the reader failing on a cell line cut
short, a gcell line it cannot read and a path that starts on no placed
cell:

.. code-block:: text

   area analysis: build/area/bad/cell/cells.tsv:8: unreadable line: _2843_	sg13g2_a22oi_1	CORE	10.8864
   area analysis: build/area/bad/gcell/gcells.txt:14: unreadable line: 0 0 14 12 17 14 14 11 17 3 7
   area analysis: path pin g_bank[1].u_bank.read_copy[14]$_DFF_P_/Q is on no placed cell
   area analysis rejected the cut cell line, the unreadable gcell line and the unplaced path

What the channels hold
======================

Each channel holds about 33,000 um2 of cells in its 22 rows, 57% of them.
Two thirds of it is the two banks' own logic. The drain reader, the
partition's top-level logic, repair and hold buffers make up most of the
rest.

.. code-block:: text

   channel        unit or kind             cells  um2
   lower channel  g_bank[3].u_bank         528    11492
   lower channel  g_bank[2].u_bank         501    10273
   lower channel  u_drain                  53     3108
   lower channel  (top level)              303    2629
   lower channel  repair buffers           287    2253
   lower channel  hold buffers             110    1401
   lower channel  clock tree               62     893
   lower channel  spares                   54     755
   lower channel  read-offset delay cells  16     232
   lower channel  u_drain_out              15     163
   lower channel  total                    1929   33200
   upper channel  g_bank[1].u_bank         532    11550
   upper channel  g_bank[0].u_bank         506    10197
   upper channel  u_drain                  52     3041
   upper channel  (top level)              278    2400
   upper channel  repair buffers           269    1927
   upper channel  hold buffers             130    1598
   upper channel  clock tree               61     909
   upper channel  spares                   54     755
   upper channel  read-offset delay cells  16     232
   upper channel  u_drain_out              16     171
   upper channel  total                    1914   32781

The bank logic splits as below over all four banks. The read-data flops,
the two forward copies of the written word (``written_1``, ``written_2``)
and the SRAM's tie cells are nearly all in the channels. The tie cells
(256 a bank, one for each tied-off input of the macro) come with release
4.1's netlist, which release 5.0 keeps. The sweep counter, the increment
stages and the pipeline's valid and drain flags already sit in the band.

.. code-block:: text

   group                         in channels  um2   in band  um2
   read_data                     128          8270  0        0
   written_1                     119          7557  9        572
   written_2                     119          7557  9        572
   u_ram (tie cells of the SRAM's unused inputs)  1024         7432  5        44
   (logic)                       530          5302  481      4543
   s1_addr                       31           1969  5        318
   s2_addr                       30           1920  6        392
   clockgate                     60           1851  20       617
   s2_forward_new                4            256   0        0
   s1_forward_new                4            254   0        0
   s1_forward_old                4            254   0        0
   s2_forward_old                4            254   0        0
   sweep_addr                    0            0     36       2286

Density by region
=================

.. code-block:: text

   region         cells  cells um2  rows um2  core um2  on rows  on core
   lower channel  1929   33200      58253     82083     57.0 %   40.4 %
   upper channel  1914   32781      58253     83330     56.3 %   39.3 %
   band south     4275   91700      206901    206992    44.3 %   44.3 %
   band middle    7061   108882     206875    206992    52.6 %   52.6 %
   band north     5280   96423      206901    206992    46.6 %   46.6 %
   band           16616  297005     620678    620977    47.9 %   47.8 %

For the whole partition the difference between the two ways of counting
is large, because the macros and their halos take half the core:

.. code-block:: text

   measure                                        um2      density
   cells (fillers left out), 20459                362985
   core, utilization (cells and SRAMs over core)  1412685  68.4 %
   core less SRAMs                                810084   44.8 %
   core less SRAMs and halos                      733854   49.5 %
   rows outside the halos, 299 rows               737183   49.2 %

In the channels the difference is larger still, since the two 15 um halos
take 30 um of a 117 um channel: 57% on rows is only 40% on the core box.
The band has no halo inside it, so its two figures agree.

At the top, the spine is 49.5% on its rows (48.3% south, 50.8% middle,
49.5% north), and both mouths are about 50.5%. The west channel holds only
its port buffers, 15.6% of its rows.

Congestion by region
====================

.. figure:: pictures/area_quad_hs_congestion.png
   :width: 60%

   Track use of the partition's global route over its placement (make
   area-analysis at 5335b1f on release 4.1's ``quad_hs``). Green from 60%,
   yellow at 80%, red at 100% of the fuller direction.

.. code-block:: text

   region         gcells  horizontal  vertical  fullest gcell  at 90 %  at 100 %  tracks over
   lower channel  1472    70.2 %      55.0 %    100.0 %        157      12        0
   upper channel  1474    69.8 %      53.9 %    97.1 %         116      0         0
   band south     3952    56.0 %      60.1 %    100.0 %        199      11        0
   band middle    3952    61.1 %      72.6 %    100.0 %        574      83        0
   band north     3952    59.1 %      65.0 %    100.0 %        380      40        0

   region         Metal2  Metal3  Metal4  Metal5
   lower channel  71 %    82 %    39 %    58 %
   upper channel  71 %    82 %    37 %    57 %
   band middle    79 %    74 %    66 %    48 %

The channels are busy on their horizontal layers (Metal3 at 82%), where
the bank logic and the drain reader's wires run along the pin edge, and
light on Metal4. The band's middle third, where the selector and update
router sit, is the most crowded part of the partition. No gcell is over
its adjusted capacity.

.. figure:: pictures/area_top_hs_congestion.png
   :width: 60%

   Track use of the top's global route (make area-analysis at 5335b1f on
   release 4.1's ``top_hs``).

.. code-block:: text

   region        gcells  horizontal  vertical  fullest gcell  at 90 %  at 100 %  tracks over
   spine south   7383    53.0 %      61.2 %    100.0 %        690      97        0
   spine middle  7383    48.8 %      71.7 %    100.0 %        1183     269       0
   spine north   7383    52.2 %      59.3 %    100.0 %        525      58        0
   west channel  700     82.7 %      19.1 %    97.1 %         115      0         0
   east channel  700     63.2 %      17.8 %    81.2 %         0        0         0
   west mouth    429     46.2 %      75.9 %    100.0 %        102      24        0
   east mouth    429     42.9 %      67.6 %    100.0 %        59       20        0

The spine's middle third is the top's crowded region, on its vertical
layers. The west mouth takes 85% of its Metal2, where the event stream
turns down into the ingress. A shorter die shortens the spine but leaves
its width and content, so its middle gets no easier.

Read-data flops and delay cells
===============================

Every read-data flop stands in the channel that its SRAM faces, under its
pin. The worst gap between pin and flop box is 29.7 um (bank 3), well
inside the 50 um rule, and most are 15 to 19 um, which is the halo plus the
flop's place in the first row.

.. code-block:: text

   bank       faces          flops  mean gap  worst gap  worst centre
   g_bank[0]  upper channel  32     18.37     18.37      22.41
   g_bank[1]  upper channel  32     17.55     21.21      25.37
   g_bank[2]  lower channel  32     15.77     19.43      21.85
   g_bank[3]  lower channel  32     18.96     29.71      31.76

Each bank has eight read-offset delay cells (two ahead of each of its four
flop leaves), all in its channel, 4 to 84 um from the flops that they
clock.

Straps, pin edge and halos
==========================

The SRAM's 376 signal pins are all on one edge (the south edge in R0, the
north edge in MX), on Metal2, 0.26 um wide, from 2.32 to 683.17 um along
it, at 0.51 um pitch at the closest and 1.18 um typically. So each pin-edge
halo faces a channel, and the edges away from the channels carry no pin.

Over each channel run the Metal1 rails of its 22 rows, seven horizontal
Metal5 straps of 2.0 um (VDD and VSS alternating, 15.12 um apart) and 23
vertical TopMetal1 straps of 4.0 um at 30 um. One Metal5 strap of each
channel falls inside a pin-edge halo, where the 30.24 um pattern happens to
land. None of these straps needs the halo, since they run over rows
everywhere else in the core. The SRAM's own grid is defined with a 2 um halo around the macro.

Inside each pin-edge halo the access wiring is mostly straight Metal2 from
the pin to the first row (606 to 616 crossings a bank, and 21 to 25 on
Metal4). We took the depth from the SRAM edge of every via and every wire
along the edge inside the halo, per net:

.. code-block:: text

   bank       faces          nets  deepest  99th pct  beyond 5  beyond 10
   g_bank[0]  upper channel  373   14.59    4.93      4         3
   g_bank[1]  upper channel  373   14.91    11.13     6         6
   g_bank[2]  lower channel  373   14.81    13.97     11        10
   g_bank[3]  lower channel  373   14.59    4.09      2         1

The deepest jogs sit at the halo's inner edge, by the first row, where the
router turned onto Metal3 to reach a flop. Only 2 to 11 nets of 373 a bank
jog deeper than 5 um, and those could jog in the first row instead. A
pin-edge halo of 5 um therefore keeps the pin access as routed for at
least 97% of the nets, and every strap, above the SRAM grid's 2 um. This
is an estimate from one route, not a routed result.

Paths between channel and band
==============================

.. code-block:: text

   paths                  start unit             end unit               endpoints  worst ns
   read                   g_bank[0].u_bank SRAM  g_bank[0].u_bank       32         +0.294
   read                   g_bank[2].u_bank SRAM  g_bank[2].u_bank       32         +0.295
   read                   g_bank[3].u_bank SRAM  g_bank[3].u_bank       32         +0.301
   read                   g_bank[1].u_bank SRAM  g_bank[1].u_bank       32         +0.306
   forward                g_bank[2].u_bank       g_bank[2].u_bank SRAM  32         +1.506
   forward                g_bank[0].u_bank       g_bank[0].u_bank SRAM  32         +1.618
   forward                g_bank[1].u_bank       g_bank[1].u_bank SRAM  32         +1.695
   forward                g_bank[3].u_bank       g_bank[3].u_bank SRAM  32         +1.971
   lower channel to band  g_bank[3].u_bank       (top level)            3          +0.708
   upper channel to band  g_bank[1].u_bank       (top level)            3          +0.848
   upper channel to band  g_bank[0].u_bank       g_bank[0].u_bank       11         +1.250
   lower channel to band  g_bank[3].u_bank       u_drain                52         +4.580
   lower channel to band  u_drain                u_drain_out            32         +3.724
   band to upper channel  u_router               g_bank[1].u_bank       12         +0.933
   band to upper channel  u_router               g_bank[0].u_bank       12         +1.110
   band to lower channel  u_router               g_bank[3].u_bank       12         +1.329
   band to lower channel  g_bank[2].u_bank       g_bank[2].u_bank       34         +1.253
   band to lower channel  g_bank[2].u_bank       g_bank[2].u_bank SRAM  40         +1.799
   band to upper channel  g_bank[0].u_bank       g_bank[0].u_bank SRAM  34         +2.509

The read path holds the partition's worst slack (+0.294 ns), as in release
4.1's sign-off, and no other path near the channels comes close. The bank
forward (read-data flops and the written copies to port B) has +1.506 ns
at its worst, all inside the channel. The tightest crossings are the
update router's paths into the banks (+0.933 ns) and the banks'
paths out to the partition's top-level logic (+0.708 ns). The bank
registers that already sit in the band reach their SRAM's port with +1.8
to +2.5 ns, and the drain reader's crossings have more than 3.7 ns.

What it gives the dense outline
===============================

With 283 core rows (1,069.74 um) and the column of release 4.1, each
channel is 87.83 um from SRAM edge to SRAM edge. The script fills it with
whole rows between the two pin-edge halos:

.. code-block:: text

   channel        cells um2  rows at 70 %  rows at band density  pin-edge halo um  rows that fit  density in them  height for 70 % um
   lower channel  33200      18            27                    15.0              15             83.6 %           98.04
   lower channel  33200      18            27                    5.0               20             62.7 %           78.04
   upper channel  32781      18            26                    15.0              15             82.5 %           98.04
   upper channel  32781      18            26                    5.0               20             61.9 %           78.04

* Each channel holds about 33,000 um2 and needs 18 rows at 70%, or 26 to
  27 rows at the band's 47.9%.
* With 15 um pin-edge halos only 15 rows fit, and the channel would run at
  83%, which is row A3's failing case. With 5 um halos 20 rows fit at 62%,
  below 70% with two rows to spare. A channel at 70% with 5 um halos is
  78.04 um, against 98.04 um with 15 um halos.
* Pin access allows a 5 um halo on the pin edges, as shown above. The
  straps need none.
* The drain reader (about 3,100 um2 a channel) can leave the channels,
  since its crossings have +3.7 ns and more. The partition's top-level
  logic in the channels (about 2,500 um2) lies on the banks' paths out to
  the band, whose worst is +0.708 ns, so those paths must be timed before
  it moves. The bank's
  forward registers (``written_1``, ``written_2``, the forward flags and
  the address stages, about 5,000 um2 a bank) are the forward path itself,
  which has +1.506 ns in place. A round trip of that path through the band
  was not timed.
* For the dense partition, with a band of 470.7 um and two channels of 20
  rows (5 um halos), the rows outside the halos are 609,441 um2. The
  routed cells (362,985 um2) would fill 59.6% of them, and the cells that
  placement sees before the tree, hold and repair buffers (325,859 um2)
  53.5%. With 15 um halos the row area is 582,962 um2, at 62.3% and 55.9%.
  Both are above release 4.1's placement density of 0.55 for the routed
  cells, so the dense level needs its own density setting.

.. code-block:: text

   pin-edge halo um  channel rows  row area um2  routed cells  cells at placement
   15.0              30            582962        62.3 %        55.9 %
   5.0               40            609441        59.6 %        53.5 %

What was not measured
=====================

* The round trip of the forward path or of any bank logic through the
  band. Only its present slack (+1.506 ns) and the slack of bank paths
  that already cross (+1.8 ns and more) are known.
* Hold at the fast corner, and the top's timing. Only the partition's
  setup at the slow corner was timed, and the SPEF annotation was not
  counted in the timing step.
* A route with 5 um pin-edge halos. The halo figure rests on where this
  route placed its vias and jogs.
* The channels' rows assume the split falls on whole rows between the
  halos. The floorplan script's own split may round a channel down by a
  row.
* The spare clusters' reach, and the threshold below which a channel gets
  none (row A1), which the dense level sets from its new channel.
* The global route ran without the constraints, so clock nets were not
  routed first as in the flow.
