===================================
First routed partition, edu_quad
===================================

This run took the partition from the trial placement to a routed layout, a
GDS and its timing views, and ran the whole sign-off on it. The netlist is
the same as in the trial placement (``SCORER_PRODUCTS`` = 3, 15,355 cells
from synthesis). The flow now has a stage each for the clock tree, routing
and the finish, with a saved database after each.

Placement fixes
===============

The trial placement left three faults, and all three were in the layout
scripts. Synthesis ties the test enable of the 422 clock gates that it
infers low, through buffers behind one tie cell, so shift would have stopped
at every gated flop. The scan swap now puts every gate's ``SCE`` on
``scan_en`` and removes the 54 ties and buffers that are left without loads.
``scan_en`` had no buffer tree because its case analysis kept repair away
from it. The layout now reads a short addition to the functional SDC that
frees ``scan_en`` and gives it a 1 ns budget, so placement buffers it to a
fanout of 8 and hold repair sees the shift paths as well. Sign-off still
holds it at 0 in ``func`` and 1 in ``shift``.

The Metal5 straps over the standard cells failed with PDN-0179 because
Metal5 runs horizontally, parallel to the Metal1 rails, so a Metal1 to
Metal5 connection never finds a crossing and the whole band between the
SRAMs was left as an unconnected channel. The straps (2 um every 30.24 um)
now sit mid-row and join the rails through the TopMetal1 stacks, which pass
0.67 um clear of them. The layout and the sign-off both read the flow
platform's technology LEF, with its TopMetal1 pitch of 2.28 um. Only
synthesis reads the kit's copy (3.28 um), which it uses for wire estimates
alone.

Clock tree and routing
======================

Each SRAM's two clock pins and its 32 read-data flops hang on five leaves of
6 or 7 loads under one parent buffer, built before the tree and kept from
it. The rest of the tree drives 8 loads a leaf at most, with its skew bound
to 0.3 ns. The SRAM read path is still the tightest in the block, and its
read-data flops are clocked 0.12 ns before their SRAM.

::

   g_bank\[0\].u_bank.u_ram.u_macro  34 sinks on 5 leaves (6, 7, 7, 7, 7)
   [INFO CTS-0010]  Clock net "core_clk" has 3009 sinks.
   [INFO CTS-0901]  Latency 928.3 - 1123.1 ps, skew 194.8 ps, largest slew at a register 120.3 ps

Global routing derates Metal2 by 0.65, Metal3 by 0.5 and the layers above
by 0.15. It ends without overflow in under a second, and detailed routing
ends with no violation after five passes. Each of the 179 inputs has a diode
beside its pin, since the top routes into this block through an abstract
with no antenna figures.

The first whole sign-off found two electrical faults that the flow's own
timing had not shown. Nine reset pins were up to 28 ps over the 1 ns slew
limit, and the SRAM inputs met hold by only 4 ps. Sign-off extracts the slow
corner with 12% more capacitance than the flow's estimate and the fast
corner with 12% less. Repair therefore keeps 15% of slew and load in hand
and 0.15 ns of hold. Hold repair now adds about 560 buffers in all.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement
     - This run
   * - Cells (no fill)
     - 18,157
     - 19,790
   * - Cell area (um2)
     - 335,905
     - 353,362
   * - Utilization (cells and SRAMs over core)
     - 54.0 %
     - 55.0 %
   * - Setup WNS, slow (ns)
     - +0.599 (ideal clocks)
     - +0.769 (sign-off)
   * - Hold WNS (ns)
     - -0.352 (ideal, not repaired)
     - +0.056 (sign-off, fast)
   * - Global route overflow
     -
     - 0
   * - Router violations
     -
     - 0
   * - Clock gates on ``scan_en``
     - 1 of 423
     - 423 of 423

.. list-table:: Flow figures by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization
   * - tree built, before repair
     - +0.102
     - -0.348
     - 18,780
     - 54.5 %
   * - clock tree, repaired
     - +0.741
     - +0.150
     - 19,579
     - 54.9 %
   * - detailed route, extracted
     - +0.772
     - +0.092
     - 19,790
     - 55.0 %

The whole sign-off passed every check but two. ``drc`` (main and extra
rules), ``lvs``, ``routing``, ``antenna``, ``grid``, ``ir``, ``equiv`` and
``rtl`` passed on the first GDS.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 138 s
   figures: power_mw=18.496 period_ns=8.333 setup_slack_ns=0.76855 hold_slack_ns=0.056314
   SIGNOFF FAIL edu_quad (not signed off): 27 passed; failed: gatesim, record

Open after this run
===================

- ``gatesim`` fails in every bench run with random start states (seeds 1 and
  2), on the synthesized and the routed netlist alike. The assertion
  ``$onehot0(cfg_read)`` of the top's register file fires at the first clock
  edge, before the core reset has reached its synchronizer, so the fault is
  in the top RTL's assertion and not in the partition. It stands in the
  sign-off's pending list.
- ``record`` failed only because the sign-off record had no row for the
  partition yet. A second whole run with ``--record`` writes it.
- The reset tree is a string of fanout-8 buffers ten deep (2.3 ns), with
  1.5 ns of recovery slack. It is not a balanced tree.
- Flat timing with the top, hold across the boundary and the antenna
  protection of the top's wires into this block are checked at the top.

Whole run on the final GDS
==========================

The partition's GDS was streamed again after the run above, when the merge
learned to keep one copy of each kit cell, so the top's level check asked
for a run on the new file. That run came after two bench changes and no
layout change. The bench now lets both reset pins fall before the first
clock edge, with test mode raised for that moment, so that every
asynchronous reset, the partitions' own included, sees an edge from any
random start state (commit bc4dac9). The gate-level runs then pass from
every start.

::

   PASS  gatesim      22 of 22 items passed, 608 s
   PASS  drc, lvs, slack, electrical, clocks, equiv, rtl, crossings, structure, power, ir
   figures: power_mw=18.496 setup_slack_ns=0.76855 hold_slack_ns=0.056314
   SIGNOFF PASS edu_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The pending row for ``gatesim`` was removed.

.. image:: pictures/edu_quad_route_1.png
   :width: 60%
