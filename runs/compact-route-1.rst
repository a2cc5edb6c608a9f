=======================================
Routed levels of the compact derivative
=======================================

This record covers the first routing of the compact partition and the
compact top, from the trial placements (*Trial placement of the compact
partition, quad_compact* and *Trial placement of the compact top,
top_compact*) to their first whole
sign-off runs, at commits 7ed5da7 to d23622c. The partition routed at the
first try. The top took four changes before global routing left no
overflow and one more before its static drop passed, and each is described
below with its cause.

Compact partition
=================

The partition went from placement to GDS in 20 seconds with no change to
the trial's settings. Global routing had no overflow, and the router left
no violation. The 128 read-data flops stood at most 18.37 um from their
SRAM pins after placement and 26.7 um after routing, against the 50 um of
the floorplan. Its first whole run failed only on ``record``, because
``runs/signoff.csv`` had no row for the new level yet, and the run with
``--record`` passed::

   PASS  slack        42 of 42 items passed, 47 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS edu_quad_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.632 ns and hold +0.089 ns. The die is 1,427,595 um2 against its
goal of 1,440,000 um2.

.. image:: pictures/edu_quad_compact_route_1.png
   :width: 360

Compact top
===========

Global routing of the first compact top stopped the routing stage::

   Global route overflow: 9 tracks
   Error: route.tcl, 98 global route overflows by 9 tracks

The congestion report put all four overflowing gcell edges at the spine's
west corners, where the channel enters it. The router takes tracks in the
first and last gcells of every adjusted region, and the spine's two
regions ended exactly at the channel's edges, which in the compact top fall
4 um inside a gcell. Those gcells kept 2 horizontal tracks. Ending the
regions on the gcell grid one gcell short of the channel
(``SPINE_REGION_CLEARANCE``) took the overflow to 1 track.

The track left over was a vertical one in the region's new last row, by
the event ingress under the west channel. Each row at a region's edge had
3 or 4 vertical tracks, and the streams turn down into the ingress there.
The upright layers now take one region over the spine's whole height, its
first and last columns a gcell out over the partitions' edges where no
upright wire runs (``SPINE_UPRIGHT_WHOLE``). The horizontal layers keep the
split regions that leave the channel unadjusted.

A diagnostic route with the overflow allowed, which was not kept, showed a
second cause. The tree read 4.473 ns at global route against a target of
4.3 ns, and the hold repair adds that lag to its margin, at every register:
a margin of 0.273 ns inserted 5,097 hold cells, and 46 of them went to the
west channel's mouth, which then overflowed by 7 tracks. The lag only
bears on the outputs' hold, and the repairs on extracted wires already bring
the outputs to their margin, so the compact top leaves the lag out of the
margin (``HOLD_MARGIN_FOLLOWS_LAG = 0``). The route stage then inserted 166
hold cells. Two settings that were tried and dropped: a placement density
of 0.55 in place of 0.6 (27 tracks over) and a lower cell density where the
west channel enters the spine (67 tracks over, the port buffers pushed
into the mouth).

With these changes every global route before detailed routing had no
overflow, and the router left no violation::

   Global route overflow: 0 tracks
   Global route overflow after repair: 0 tracks
   Global route overflow after antenna repair: 0 tracks
   router violations 0

The first whole run then failed on static drop::

   FAIL  ir           1 of 2 items passed, 237 s
         fail drop/VSS: 9.1835 % (at most 1.2), 110 mV at port_buffer_597878 (4.204, 1160.08)

The worst 2,159 instances all sat on one VSS rail along the west channel.
The release's TopMetal2 offset of 3.22 um had put a strap along the middle
of the release channel, but over the compact channel it left none, and the
grid's repair straps fed that rail from its far end only. The offset is now
derived from the partitions' places so that a strap runs along the middle
of the channel (16.68 um here, ``TOP_STRAP_OFFSET = channel``). The run
after it passed, and the one with ``--record`` gave::

   PASS  ir           2 of 2 items passed
   SIGNOFF PASS edu_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.241 ns and hold +0.095 ns, and the die is 3,017.28 x 2,320.92
um, 7,002,865 um2 against its goal of 7,100,000 um2.

.. image:: pictures/edu_top_compact_route_1.png
   :width: 360

Every change is a setting of the compact top, and the release levels keep
their layouts (DEF sha256 33da9c94f7e1 top, 8ed57b92cc25 after ECO 1).

.. list-table::
   :header-rows: 1

   * - Run
     - First global route
     - Before detailed route
     - Result
   * - first top
     - 9 tracks
     - not reached
     - stopped
   * - regions a gcell short of the channel
     - 1 track
     - not reached
     - stopped
   * - diagnostic, overflow allowed
     - 1 track
     - 7 tracks (5,097 hold cells)
     - routed clean, not kept
   * - without the lag in the hold margin, upright layers in one region
     - 0
     - 0
     - routed clean; static drop 9.2% on VSS
   * - TopMetal2 strap along the channel
     - 0
     - 0
     - SIGNOFF PASS

Not checked here: the incremental reroutes after the main detailed route
(the drain outputs' hold cells) still report one track over in a spine
gcell in memory; the detailed router left no violation, and the
stage does not stop on that figure. The worst flat setup path of the
compact top, at the drain outputs, has +0.049 ns, against +0.233 ns in
release 1.1.
