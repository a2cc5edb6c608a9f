==============================
Routed levels of release 2.1
==============================

This record covers the first whole sign-off runs of both compact levels
with their spare cells, and the one fault that they found. The build is
our own, at commit 55fd3a2 (spare clusters, the drain-output margin of
*Drain-output margin of the compact top* and the routing settings of
*Global routes of the compact levels, no overflow*), 8 threads. The fix is
commit 431c5d2, whose layouts the clean run *Sign-off of release 2.1,
clean run* rebuilt.

First whole runs
================

Both runs were made with ``--record``, since the spares move the recorded
figures (cell area +7,000 um2 in the partition, workload power +0.6 mW a
partition). The partition passed at once:

.. code-block:: text

   SIGNOFF PASS edu_quad_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its setup is +0.774 ns and hold +0.095 ns, against +0.632 and +0.089 ns in
release 2.0, with 19.248 mW of workload power against 18.649 mW. The top
failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 49 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer6/A 1.005 ns (at most 1), rebuffer432/A 1.005 ns (at most 1)
   SIGNOFF FAIL edu_top_compact (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Cause
=====

All four pins are on one net, ``net434``, which a ``buf_1`` drives over
654 um of Metal4 in the spine. The net carries a constant. The synthesized
netlist takes one ``tiehi`` to about 2,500 loads through a tree of 540
buffers. All but two are ``RESET_B`` pins of flops without a reset, which
get the kit's only flop with its reset tied off (2,473 in the final layout),
and the timer of the layout flow propagates no transition on a constant
net: it read 0.03 ns at ``rebuffer6/A``. No repair therefore sized the
tree for slew, and sign-off, which times the net as any other, read
1.005 ns at the slow corner. Release 2.0 had the same tree and passed by a
small margin.

Attempts
========

- Replacing the tree by tie cells among the loads, eight loads to a cell
  (421 cells in place of 553 buffers, 1,500 um2 less), at placement. The
  new placement moved congestion: the repair on extracted wires then left
  a vertical gcell edge one track over at the east channel's corner, and
  with Metal2 at 0.4 in the spine one track over at (1692.00, 1094.40) um.
  The change reached far beyond the fault, so it was dropped.
- Sizing the tree's buffers on the routed wires, in the route stage's last
  repair window (after the drain outputs, before the last detailed
  route). Each buffer of a constant tree is sized so that it drives at
  most 250 um of routed wire for each unit of its drive
  (``CONSTANT_WIRE_PER_DRIVE``). The rule comes from the failing net, where
  one unit of drive on 654 um gave 1.005 ns, and keeps a factor of two and
  a half below it. This was kept:

.. code-block:: text

   Constant trees: 540 buffers, 4 upsized
     rebuffer434 sg13g2_buf_1 to sg13g2_buf_4, 653.6 um
     rebuffer17 sg13g2_buf_1 to sg13g2_buf_2, 306.9 um
     rebuffer227 sg13g2_buf_1 to sg13g2_buf_2, 357.7 um
     rebuffer225 sg13g2_buf_1 to sg13g2_buf_2, 257.7 um

Every global route of the stage, incremental ones included, ended with no
overflow, and the router left no violation. Sign-off's slack and electrical
items then passed on the new layout (``--only slack,electrical``, own
output folder):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 21 s
   PASS  slack        48 of 48 items passed, 21 s

.. list-table:: Compact top before and after the sizing (route stage report)
   :header-rows: 1

   * - Figure
     - 55fd3a2
     - 431c5d2
   * - setup, slow corner
     - +0.406 ns
     - +0.407 ns
   * - hold, fast corner
     - +0.113 ns
     - +0.113 ns
   * - cell area
     - 575,446 um2
     - 575,459 um2
   * - worst slew of the constant tree at sign-off
     - 1.005 ns
     - under 1 ns (electrical passes)

Not checked here
================

The other buffer trees of constants in the partition were not sized by
this rule, because the partition passed its electrical item and its layout
stays as built. The rule covers only buffers. A constant tree through
inverters would stop nothing and be missed. The whole runs of the fixed
layouts are in *Sign-off of release 2.1, clean run*.
