=======================
ECO 1 on the routed top
=======================

Release 1.1 adds ``STATUS`` bit 6, a sticky error summary, to the register
file of the top (*Twinberry-EDU specification*, section Error summary). The
change is made as an ECO on the routed release-1.0 top, which make rebuilds
from the unchanged release scripts. The RTL, model, case generator and
testbench changes are the patches in ``eco/``, applied to a copy under
``build/eco1/src``, and the layout change is two stages of
``flow/eco1`` on the release's final database.

The figures below are from the layout that ``make eco-finish`` wrote at
commit 7f27ebf (final DEF sha256 8ed57b92cc25), which later commits up to
09553e4 rebuild byte for byte, and from the whole sign-off run of
``edu_top_eco1`` on it at 09553e4 (layout stages at 8 threads, sign-off
``-j 8``). The clean ``make signoff`` of *Sign-off of release 1.1, clean
run* rebuilt the same layout and passed the same checks.

The layout change
=================

The logic is built by the script, since every input of the new flag is
already a register or a gate of the routed top. The equivalence checks of
the sign-off command then prove the result equal to the patched
synthesis and to the patched RTL.

``flow/eco1/change.tcl`` does the following on the release's final top:

1. Reads the name of the new register from the patched synthesis
   (``u_registers.error_flag$_DFFE_PP0P_``) and finds the sources: the
   counters' step registers, the tracker's overrun flag, the access
   decode registers of the register file, and the AND gate that
   ``EVENTS_DROPPED`` already uses for a dropped event.
2. Starts an incremental global route with the release's routing
   resources.
3. Places the new scan flop among the register file's control flops, and
   14 gates (set, clear and the new term in front of ``read_hold[6]``),
   each at the mean of the pins it joins. A cell takes a run of adjacent
   fill cells at least its width, and no placed cell moves. Each input is
   tapped from the copy of its signal nearest the flop that has room under
   the fanout limit of 8.
4. Clock: every ``core_clk`` leaf near the register file already drives
   eight sinks. The flop gets a leaf buffer of its own
   (``clkbuf_leaf_eco1_core_clk``, ``sg13g2_buf_4``) on the parent net of
   the nearest leaf, which drove six. The flop's clock arrives at 4.302 ns
   late at the slow corner, against 4.339 and 4.342 ns at its two chain
   neighbours.
5. Scan: the flop joins chain 7's top segment, between
   ``u_events_dropped.count[11]`` and ``count[10]``, 151 flops ahead of
   ``u_quad3`` chain 1, and the stage writes the ECO's own chain report
   (chain 7 has 736 top flops, the others as released).
6. Refills what is left of the fill runs, connects the supplies, removes
   the release's stale congestion markers, destroys the wires of the 48
   touched nets and routes them incrementally, then detailed routing.

``flow/eco1/finish.tcl`` checks the routing (no global-route overflow, no
router violation, no net without wires), writes the final DEF, netlist
and database, extracts both corners and times the paths through the new
cells in both modes. A path that misses the routed margins (0.3 ns setup,
0.05 ns hold) stops the stage, and ``make eco-finish-bad`` shows that stop
at a 1 ns hold margin. No path missed, so nothing was repaired. The GDS is
merged with the partition as for the release top.

.. image:: pictures/edu_top_eco1_closeup.png
   :width: 600

The close-up shows active and gate poly around the change, each new cell
outlined in red. The four count gates sit near the counters' step
registers (bottom), the decode and the flop near the access registers
(top).

Frozen figures
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO 1
   * - cells added (sign-off ``frozen``)
     - at most 50 logic cells
     - 16 (14 gates, the flop, the leaf buffer)
   * - cells moved
     - 0
     - 0
   * - cells removed, resized
     - none named
     - 0 and 0
   * - nets rerouted
     - at most 250
     - 53
   * - fill cells removed and added (the ECO's own log)
     - only where the new cells go
     - 23 removed, 11 added in the leftover sites

The sign-off command's frozen figures count neither the 23 fill cells
taken out nor the 11 put back, so its ``cells_added`` is the logic alone
and ``[frozen]`` needs no ``except`` entry. The script touched 48 nets, and
the router moved the wires of 5 more beside them.

Before and after
================

Release 1.0 is the whole sign-off run of ``edu_top`` in *Sign-off from a
clean checkout*.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_top``
     - ``edu_top_eco1``
   * - setup, slow corner, func
     - +0.381 ns
     - +0.381 ns
   * - hold, fast corner, func
     - +0.113 ns
     - +0.112 ns
   * - setup, slow corner, shift
     - +4.243 ns
     - +4.243 ns
   * - worst path through a new cell (flow's extraction)
     - no such cells
     - setup +2.644 ns, hold +0.277 ns func and +0.241 ns shift (fast)
   * - power on the workload
     - 108.155 mW
     - 108.167 mW
   * - static drop, top share
     - 0.116%
     - 0.116%
   * - placed cells, cell area
     - 25,444, 567,951 um2
     - 25,460, 568,199 um2
   * - wire length, vias
     - 2,264,772 um, 217,618
     - 2,265,921 um, 217,816
   * - flat timing through both levels (own script)
     - +0.233 ns setup, +0.072 ns hold
     - +0.233 ns setup, +0.072 ns hold
   * - core clock insertion, slow corner (own script)
     - 3.739 to 4.431 ns
     - 3.739 to 4.431 ns
   * - coverage, mutants
     - 100% and 100%, 29 of 30
     - 100% (856 lines) and 100% (381 branches), 29 of 30

Sign-off of ``edu_top_eco1``
============================

::

   PASS  bench        16 of 16 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  frozen       4 of 4 items passed, 60 s
   PASS  rtl          6 of 6 items passed, 81 s
   PASS  gatesim      24 of 24 items passed, 170 s
   PASS  lvs          10 of 10 items passed, 192 s
   PASS  drc          3 of 3 items passed, 505 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for edu_top_eco1: run once with --record, and commit it

Every other check passed. The record check failed only because the level
was new, and a run with ``--record`` then wrote its rows to
``runs/signoff.csv``. ``make eco-checks`` passed every own script on the same
data: flat timing at three corners in both modes, views against flat
timing, clock insertion, scan shift through all nine chains (chain 7 with
2,238 flops), the four-state run of all twelve bench runs on the patched
sources, the x check, the IR sum and the outline.

Two attempts failed on the way. The first finishing stage counted two
tracks of overflow from the congestion report, which held the release
database's markers from an earlier global route. The router warned so
(GRT-1279), and the stage now removes those markers before routing. The
first whole run in the working build also failed LVS and ran DRC on the
partitions flat, because that build's partition GDS had been rewritten
after its partition sign-off run. A new partition run fixed it, and
``make signoff`` runs the partition first.

Not run or not judged
=====================

- Dynamic drop, as for the release.
- The equivalence tool of the team was not run on the ECO's netlist. The
  top's partitions are black boxes whose scan inputs are tied in the RTL
  and driven by the chains in layout, which only the sign-off command's
  holds can separate. The sign-off command's equiv and rtl checks prove the
  ECO's netlist equal to the patched synthesis and RTL.
- The patched synthesis is not the routed netlist. It differs from the
  release's synthesis by more than the change (17,765 cells and 60 clock
  gates against 17,801 and 38) and serves as the reference of the proofs.
- The new leaf buffer drives one flop, so its arrival sits 0.04 ns before
  its neighbours'. The change's paths have margin for it.
