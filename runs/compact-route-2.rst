================================================
Global routes of the compact levels, no overflow
================================================

Release 2.1 asks that every global route of its levels, before detailed
routing and after it, incremental ones included, end with no overflow, and
that the stage stop on any. This run adds that check to the route stages and
to ECO 1, finds what the compact levels had left over, and removes it. The
build is our own, from commit a20a27a (spare clusters in both compact
levels) with the changes of commits 5487135 and 47710cd, at 4 threads.

Reading the overflow
====================

The router ends a route with a gcell edge over its adjusted capacity, and
with no error, wherever real tracks are still free there, even without
``-allow_congestion``. It writes its congestion report only when it stores
markers, and a later route that stores none leaves those of an earlier one
in place. So the old figures, read from the report files, could miss a
route's overflow or count another route's. ``flow/common/overflow.tcl``
now clears the markers before each route and reads, after it, the router's
own markers and the gcell grid's use by layer. Each gcell over capacity is
printed with its layers, for example::

   Global route overflow: 2 tracks
     gcell 174 158 at (1252.80, 1137.60) um: Metal2 16 of 15 tracks; Metal4 16 of 15 tracks; vertical edge 2 over (Metal2, Metal4, TopMetal1)

Every global route of the route stages is read so, with the incremental
routes after repair and antenna repair, those of the root delay and of the
drain outputs before and after the repair on extracted wires, antenna
repair itself, each detailed route and the repair on extracted wires as a
whole. ``ROUTE_OVERFLOW_STOP = 1`` stops the stage on any. ``make
route-overflow-bad`` routes the compact partition with 0.8 on Metal2 and
shows the stage stopping on 13 tracks.

Release 1.x
===========

The release levels did count overflow, so the stop is a setting that the
compact levels and ECO 1 turn on, and the release levels only print it. The
partition's first global route ends 4 tracks over, each a Metal2 track in a
gcell of the logic band, and 2 are left after repair and antenna repair.
The top's routes before detailed routing have none, and its repair on
extracted wires ends 2 tracks over in two spine gcells by the channel. ECO
1's incremental route has none, so ECO 1 stops on any. The DEF files are
unchanged (sha256 b01eac0be5bc, 33da9c94f7e1, 8ed57b92cc25), and both
release runs of the sign-off command still pass (SIGNOFF PASS edu_quad,
SIGNOFF PASS edu_top_eco1).

Compact top
===========

With the spare clusters in the spine, the first global route of the compact
top stopped the stage, 1 track over on Metal2 in our first build of
a20a27a and, with the new check, 2 tracks in a later build of the same
inputs::

   Global route overflow: 2 tracks
     gcell 174 158 at (1252.80, 1137.60) um: Metal2 16 of 15 tracks; Metal4 16 of 15 tracks; vertical edge 2 over (Metal2, Metal4, TopMetal1)

The gcell is the spine's corner where the west channel meets it, and a
third of it is the south-west partition's corner. The streams of the west
channel turn down there into the event ingress: the five nets over the
edge join gates in the channel to gates of the ingress 20 to 135 um below
it. The spine's gcells along the channel's lower edge had no upright track
left for some 50 um east of the corner, with Metal2 and Metal4 full. The
router's last seven rounds of the first build kept the one track, and with a hundred rounds
allowed it still ended a track over. Without the spares the same route had
ended with none.

The spine derates Metal2 by 0.55, which leaves 6 of its 15 tracks a gcell.
At 0.5 the same gcell stayed a track over, and at 0.45 every global route
of the stage ended with none. The setting is the compact top's own
(``ROUTE_LAYER_ADJUSTMENTS`` in ``flow/top_compact/settings.mk``). On the
compact partition of the next section the top's first route at 0.55 also
ends with none, but only in its last round (2 tracks the round before), so
the one track comes and goes with small changes below it. At 0.45 it ended
with none on both partitions, and a derate of 0.4 gave the turn no more
free gcells.

The layout of release 2.0, rebuilt without the spares (DEF a6f5caeae288, as
released), had no marker and no gcell over capacity after any route, but at
the start of the repair on extracted wires the router counted 4 tracks over
the adjusted capacity in the routes it then held. The flow reads no such
count. With both settings of this run that count is gone, with and without
the spares.

Compact partition
=================

The compact partition's route stage did not stop, but its first global
route ended 2 tracks over, and so did the routes after repair and antenna
repair::

   Global route overflow: 2 tracks
     gcell 102 87 at (734.40, 626.40) um: Metal2 16 of 15 tracks; vertical edge 1 over (Metal2, Metal4)
     gcell 135 79 at (972.00, 568.80) um: Metal2 16 of 15 tracks; vertical edge 1 over (Metal2, Metal4)

Both gcells lie under a TopMetal1 strap. The strap joins every Metal1 rail
through a stack of vias, so the column under it has no Metal4 track free
and only the derated part of Metal2 for upright wires. A Metal2 adjustment
of 0.6 left 3 tracks, 0.55 left 1 and 0.7 left 5, while 0.5 ended every
route with none. Detailed routing took the same time (1.3 s) and ended with
no violation. The setting is in ``flow/quad_compact/settings.mk``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level and run
     - First global route
     - Later global routes
     - Result
   * - partition, 0.65 on Metal2
     - 2 tracks
     - 2 after repair, 2 after antenna repair
     - routed, the stage did not stop
   * - partition, 0.5 on Metal2
     - 0
     - 0 at every route
     - routed, 0 violations, setup +0.802 ns, hold +0.126 ns
   * - top, 0.55 on Metal2 in the spine, partition at 0.65
     - 1 or 2 tracks
     - not reached
     - stopped
   * - top, 0.45 on Metal2 in the spine, partition at 0.65 or 0.5
     - 0
     - 0 at every route, 0 in the repair on extracted wires
     - routed, 0 violations, setup +0.324 ns, hold +0.113 ns

The sign-off command passed every check of the compact partition but
``record``, whose row in ``runs/signoff.csv`` still holds release 2.0's
figures: cell area 363,030 um2 against 354,906 um2, which the spare
clusters' 6,926 um2 mostly explain, and power 19.248 mW against 18.649 mW.
Setup is +0.774 ns and hold +0.095 ns. The compact top failed ``record``
in the same way (583,020 um2 against 569,200 um2, 111.42 mW against
108.28 mW), ``levels`` because the partition's run did not pass, and
``electrical`` on four pins::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer6/A 1.005 ns (at most 1), rebuffer432/A 1.005 ns (at most 1)

Both pins load ``net434``, which a ``buf_1`` (``rebuffer434``) drives from
about 630 um away. That buffer and its net come from placement, before any
routing, and the route at 0.55 has them too, so the slew fault does not
follow from the routing change. It is still open. DRC, LVS, slack (48
items, setup +0.369 ns, hold +0.097 ns) and the static drop passed.

Not done here: the slew of ``net434``, and the rows of
``runs/signoff.csv`` for the compact levels, which a run with ``--record``
renews once the spare cells are settled. The router's own count of the
routes it holds at the start of an incremental session is only in its
log, and no flow script reads it.
