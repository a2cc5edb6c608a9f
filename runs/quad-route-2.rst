===================================
Second routed partition, edu_quad
===================================

This run rebuilt the partition from its placement with a new set of SRAM
clock leaves, to close the leaf skew of design review row R9. The netlist,
floorplan, power grid and placement are those of *First routed partition,
edu_quad*, and only the clock tree stage and the stages after it changed.
The layout of commit d89e97d is built by ``make quad-finish quad-views`` on
4 threads. Rebuilding the first routed partition the same way gave a DEF
equal byte for byte to the one signed off, so the before and after columns
below come from the same flow and the same sign-off version.

Cause
=====

The first run recorded the read-data flops as clocked 0.12 ns before their
SRAM. That figure is the difference of the two clock network delays in the
read path's setup report, the SRAM's late arrival (1.044 ns) against the
flop's early one (0.918 ns). Both arrivals carry the 5% derate over the
whole tree from the clock pin to the parent buffer, which the two paths
share, and the timer gives that part back as reconvergence credit
(0.076 ns):

::

   1.0441    1.0441   clock network delay (propagated)
   0.0000    1.0441 ^ g_bank[3].u_bank.u_ram.u_macro/A_CLK
   ...
   0.9178    9.2508   clock network delay (propagated)
   0.0764    9.0772   clock reconvergence pessimism
             0.7688   slack (MET)

Counted without the shared derate, the leaf skew was 0.050 ns at most, and
at one derate the flops arrived between 0.030 ns before and 0.001 ns after
their SRAM. So the first layout was already inside the 0.1 ns allowance. The leaves were still uneven,
though. The SRAM's two clock pins sit in the gap in the middle of the
read-data pins, so the leaf that took them also took flops on both sides
of the gap. It spanned 170 um against about 100 um for the others, had the
largest load (up to 54 fF, against 28 fF on a leaf of six flops) and arrived
last.

Fix
===

The SRAM's two clock pins now have a leaf of their own, and the 32 flops
hang on four leaves of eight, split along the pin edge so that no flop leaf
crosses the gap. The flop leaves drive up to 270 um from the parent, and
the SRAM leaf sits right beside it, so the two kinds get different buffers.
We tried the following pairs and took the one whose leaves arrive together.

.. list-table:: Leaf buffers, flops' late arrival less the SRAM's, slow corner, the flow's extraction
   :header-rows: 1

   * - Flop leaves
     - SRAM leaf
     - Flops less SRAM (ns)
   * - five of 6 or 7, ``buf_4`` (first run)
     - none, the pins share a flop leaf
     - -0.029 to +0.001
   * - five of 6 or 7, ``buf_4``
     - ``buf_2``
     - +0.031 to +0.071
   * - four of 8, ``buf_4``
     - ``buf_1``
     - +0.027 to +0.042
   * - four of 8, ``buf_4``
     - ``buf_2``
     - +0.044 to +0.056
   * - four of 8, ``buf_8``
     - ``buf_1``
     - -0.026 to -0.014
   * - four of 8, ``buf_8``
     - ``buf_2`` (this run)
     - -0.004 to 0.000
   * - four of 8, ``buf_8``
     - ``buf_4``
     - -0.019 to -0.015

The new check ``make quad-leaf-skew`` measures this on the final DEF at the
slow corner. It extracts the layout itself, or reads a SPEF given as
``LEAF_SKEW_SPEF``, and fails when a flop of any SRAM arrives more than
0.1 ns before or after the SRAM's ``A_CLK``, or when the read path's leaf
skew (the SRAM's late arrival against the flop's early one, with the credit
of their common buffer) passes 0.1 ns. ``make quad-leaf-skew-bad`` swaps one
flop leaf of bank 0 for a delay cell and must see it fail. It failed at
0.551 ns on the first routed partition and at 0.658 ns on this one.

Results
=======

.. list-table:: Leaf skew by SRAM, slow corner, sign-off's extraction
   :header-rows: 1

   * - SRAM
     - Flops less SRAM, before (ns)
     - Read path, before (ns)
     - Flops less SRAM, after (ns)
     - Read path, after (ns)
   * - ``g_bank[0]``
     - -0.023 to +0.001
     - 0.042
     - -0.003 to -0.001
     - 0.020
   * - ``g_bank[1]``
     - -0.028 to +0.001
     - 0.049
     - -0.003 to 0.000
     - 0.020
   * - ``g_bank[2]``
     - -0.020 to +0.001
     - 0.040
     - -0.003 to +0.003
     - 0.019
   * - ``g_bank[3]``
     - -0.030 to +0.001
     - 0.050
     - +0.003 to +0.005
     - 0.014

The sign-off command ran ``timing``, ``electrical``, ``placement`` and
``routing`` on both layouts, and every check passed on both. The worst read
path slack comes from a timing session of our own on the sign-off command's
slow-corner SPEF, with the functional constraints.

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - First routed partition
     - This run
   * - Setup slack, slow (ns)
     - +0.769
     - +0.724
   * - Setup slack, fast (ns)
     - +1.644
     - +1.634
   * - Hold slack, slow (ns)
     - +0.247
     - +0.252
   * - Hold slack, fast (ns)
     - +0.056
     - +0.031
   * - Worst read path setup slack, slow (ns)
     - +0.769
     - +0.814
   * - Port register skew, slow (ns, limit 0.5)
     - 0.112
     - 0.107
   * - Largest clock slew at a register, typical (ps)
     - 68.2
     - 52.6
   * - Tree latency from the clock pin, tree stage (ns)
     - 0.93 to 1.12
     - 0.99 to 1.19
   * - Cells (no fill)
     - 19,790
     - 19,916
   * - Cell area (um2)
     - 353,362
     - 354,472
   * - Die area (um2)
     - 1,753,745
     - 1,753,745
   * - Router violations, overflow, antennas
     - 0, 0, 0
     - 0, 0, 0

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   figures: die_area_um2=1.7537e+06 setup_slack_ns=0.72361 hold_slack_ns=0.030633

The worst setup path is still the port path from ``drn_ready`` to a clock
gate of the drain, and the worst hold path still ends at ``B_DIN[28]`` of
bank 1. Neither passes through the new leaves. Both move with the rest of
the tree, which the tree builder lays out anew whenever the SRAM leaves
change. With ``buf_1`` on the SRAM leaf the same two paths had +0.771 ns and
+0.084 ns, and with a ``buf_16`` parent they had +0.597 ns and +0.029 ns. A
hold margin of 0.2 ns in place of 0.15 ns raised the fast-corner hold to
+0.128 ns, but it took 1,800 more cells and left +0.578 ns of setup, so the
margin stays as it was.

Not run
=======

- The whole sign-off of the partition (DRC, LVS, antennas, the grid, IR
  drop, the gate-level bench, equivalence) was not run on this layout. The
  GDS and the views were built, but nothing has checked them.
- The partition's views now give about 0.07 ns more clock latency at the
  slow corner (0.914 ns against 0.849 ns in the first entry of their
  table, both written by the current views script), so the top must be
  rebuilt from its clock tree. A rebuild in the same folder reached the
  finish stage with +0.356 ns of setup at the slow corner and +0.123 ns of
  hold at the fast one in the flow's own timing. The top's sign-off, the
  flat timing and the clock insertion scripts were not run on it.
