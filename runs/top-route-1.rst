==============================
First routed top, edu_top
==============================

This run took the top from its trial placement to a routed layout and a GDS
with the four routed partitions merged in, and ran the whole sign-off on it.
The top's netlist is the one of the trial placement. The partition views are
those of the first routed partition (*First routed partition, edu_quad*),
whose clock pin reaches its registers 1.03 to 1.31 ns later at the slow
corner. The die is 3,302.40 x 2,540.16 um (8,388,624 um2, 1.30:1), with a
spine of 485.76 um and channels of 37.80 um.

Channels
========

We read the global-route overflow map of the trial placement first (design
review, row R10). With the channels at a region adjustment of 0.05 and no
other adjustment, the channels themselves were clear and 23 tracks were over
on 14 gcell edges, all in the edge gcells of the two mouths. The layer
adjustments that the kit's larger blocks route best with (0.65 on Metal2,
0.5 on Metal3, 0.15 above) cannot simply be set per layer here. Region
adjustments come on top of layer adjustments, so the west channel lost half
its Metal3 and overflowed by 6,275 tracks.

.. list-table:: Global-route overflow, tracks over capacity
   :header-rows: 1

   * - Set-up
     - West channel
     - East channel
     - Spine
   * - trial placement, channels 0.05, no layer adjustment
     - 14, at the mouth
     - 9, at the mouth
     - 0
   * - layer adjustments over the whole die
     - 6,313
     - 57
     - 3
   * - layer adjustments over the whole spine, stream pins spread
     - 105, mostly at the junction
     - 68, at the junction
     - 4
   * - spine above and below the channels only, channels 0
     - 6, at the mouth
     - 0
     - 1
   * - the same, Metal3 and Metal5 pins staggered
     - 5, at the mouth
     - 0
     - 0

The layer adjustments therefore apply to the spine above and below the
channels as region adjustments, and the channels and their crossing of the
spine keep none. Left to the pin placer, the 130 event pins bunched at both
edges of the west mouth on every track. They are now placed by the floorplan
evenly over the mouth, alternating between Metal3 and Metal5. What is left
are 5 tracks in the edge gcells of the west mouth, each holding about
26 pins, which the global router charges against their own tracks. It
reports free tracks on every such edge, and detailed routing ends with no
violation. The stage allows 8 tracks of overflow for it, so the requirement
of no overflow before detailed routing is not met in the letter. A channel of
eleven rows (41.58 um) cleared the mouth but moved the overflow to the
junctions (54 tracks), and would have changed the spine or the aspect.

Clock tree
==========

The tree balances the top's registers against the partitions' flops, so the
partition clock pins are reached at 0.76 ns and the top's registers at
1.82 ns by the tree alone. Delay cells at each root then bring the mean
arrival of the top's registers to the planned 4.0 ns, four at ``core_clk``
and seven at ``axil_clk``, whose tree is 0.48 ns. Estimates read the tree
about 0.3 ns slower than extraction, so the roots aim at 4.3 ns.

::

   [INFO CTS-0901]  Latency 764.0 - 1822.2 ps, skew 1058.2 ps, largest slew at a register 95.3 ps
   core_clk root: 4 delay cells added, mean arrival 4.250 ns
   axil_clk root: 7 delay cells added, mean arrival 4.331 ns

With sign-off's parasitics the top's registers are reached at 4.06 ns on
average at the slow corner and the partition clock pins at 2.9 to 3.3 ns, so
the partition registers sit at 4.0 to 4.6 ns through both levels, against
the 5.1 ns limit. Sign-off gives a skew of 0.155 ns over the top's own
registers.

Open items from placement
=========================

- 135 inputs now have a buffer 15 um inside their pin, which the repairs
  keep: the 128 event data bits, seven scan inputs and ``test_mode``.
  Unloaded inputs get none.
- The repair buffers on ``scan_en`` (1,790 of them, in chains up to 15
  deep) are replaced by a tree built by place, 6,010 pins on 1,171 buffers
  in five levels, 8 loads a driver at most.
- All 38 clock gates of the top reach ``scan_en``. The scan swap now moves
  them there, and the clock-tree stage checks it again.
- 1,412 diodes stand beside the partition inputs and the top's gates that
  the partitions drive.

Timing
======

The flow times both corners in one session with sign-off's RC spread on the
estimates, and scan shift joins for hold repair. The output hold
requirement of 1.1 ns at the fast corner met the slow corner's setup on the
drain stream, which crosses the east channel: hold repair on global routes
gave these outputs 0.5 ns more delay than they needed, and ten of them
missed setup at sign-off by up to 0.20 ns. A repair on extracted wires after
detailed routing closed them.

.. list-table:: Flow figures by stage (slow setup, fast hold)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Cell area (um2)
   * - trial placement, ideal clocks
     - +0.258
     - -0.692
     - 22,827
     - 526,370
   * - placement, pins spread, ideal clocks
     - +0.433
     - -0.696
     - 22,798
     - 525,951
   * - clock tree, repaired
     - +0.250
     - +0.034
     - 23,572
     - 551,770
   * - global route, before repair
     - -0.003
     - -0.130
     - 23,572
     - 551,770
   * - detailed route, extracted
     - +0.227
     - +0.110
     - 24,776
     - 564,077

Cells and area leave out fill and diodes.

Sign-off
========

Between layouts (``--only slack,electrical,clocks``) the last layouts passed
all three. The first whole run, stopped after an hour in the deck's extra
rules, found four faults.

::

   FAIL  equiv        5 of 6 items passed
         fail macros: 8 of 716 macro inputs differ from the synthesised netlist: u_quad3/scan_in[0], ...
   ERROR lvs          10 of 11 items passed
         error inside/edu_quad: nothing shows that this macro is clean
   back.lyrdb: 4 markers of TM2.bR

The TopMetal2 straps crossed the channel edges, and the grid put a 2 um
repair strap in each channel 4.1 um from a 6 um strap, where TM2.bR asks
5 um. One strap now runs along the middle of each channel, and the repair
strap stands 6.5 um from it. The partitions' ``scan_in`` pins are tied in
the synthesized netlist and carry the top's chains in the layout, which the
configuration now lists as inserted. ``lvs`` and ``levels`` need the
partition's whole run on the GDS that the top merges, and the partition's
GDS had been streamed again after its run. The merge also drew every kit
cell and via twice, once from the kit and once from the partition's GDS, so
the top's stream now keeps one copy of each.

The second whole run, on this layout, passed every timing, layout and
logic check that it could run, and its sign-off timing agrees with the flow's
extracted figures within 0.01 ns.

::

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   ERROR equiv        0 of 1 items passed
         error run: [[inserted]] ports: u_quad*/scan_in* matches no port of the final netlist
   FAIL  gatesim      21 of 22 items passed
         fail final/test=registers: fails from seed1: BENCH FAIL script read 32 of 460: 0942685e, expected 00000000
   ERROR lvs          10 of 11 items passed
         error inside/edu_quad: nothing shows that this macro is clean
   PASS  drc          3 of 3 items passed, 5292 s
   FAIL  levels       0 of 1 items passed
         fail edu_quad: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for edu_top
   SIGNOFF FAIL edu_top (not signed off): 25 passed; failed: gatesim, equiv, rtl, lvs, levels, record

The kit's deck with its extra rules took 88 minutes on this die and found
nothing.

.. list-table:: Sign-off timing, functional mode
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.236
     - +0.357
   * - typical
     - +1.366
     - +0.195
   * - fast
     - +1.712
     - +0.099

Open after this run
===================

- The configuration's new entry for the partitions' ``scan_in`` pins names
  them as ports, which ``equiv`` and ``rtl`` refuse, since they are pins of
  the partitions. Until they are listed in a form that the checks take, the
  two checks do not compare the rest of the netlist.
- ``gatesim`` fails the ``registers`` run on the final netlist from the first
  random start only. A read at cycle 1205, right after a core reset, returns
  a value of the start state where the script expects 0. The synthesized
  netlist passes from the same start, and the layout before the grid change
  passed all 22 runs.
- ``lvs`` and ``levels`` need the partition's whole run on the GDS that the
  top merges.
- Global routing leaves 5 tracks over in the west mouth's edge gcells.
- ``record`` needs a run with ``--record`` once the rest passes.
- Flat timing across both levels was not run here.

All of these but the mouth overflow were closed in *Sign-off of both
levels*, where a whole run on this GDS gives SIGNOFF PASS.

.. image:: pictures/edu_top_route_1.png
   :width: 60%
