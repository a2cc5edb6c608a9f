=====================================
ECO 2 on the routed compact top
=====================================

Release 2.2 adds ``STATUS`` bit 7, the sticky overrun flag (*Twinberry-EDU
specification*, section ECO 2), as a metal-only change on the routed top of
release 2.1 (final DEF sha256 00d660234101). The partitions are release
2.1's. The RTL, model and bench changes are the patches in ``eco/eco2/``,
and the layout change is four stages of ``flow/eco2`` on the release's
final database: the change on the spares (``1_change``), a scratch route
of the changed nets (``2_route``), the splice of the new wiring into the
patched DEF (``3_splice``) and the final checks and views (``4_finish``).
``make eco2-finish eco2-gds eco2-picture`` runs them in about 45 seconds.

The figures below are from the layout of commit 2f5a011 (final DEF sha256
2f76ebc72878), which a second run from an empty ``build/eco2`` wrote byte
for byte again.

Gate-level design
=================

The flag's next state is ``overrun | (flag & !(status_write & data[7]))``,
and bit 7 of a ``STATUS`` read is ``flag & status_word & local_read``,
ORed into the old input of ``read_hold[7]``. That term is 0 whenever
``read_hold`` keeps its value, since a local read is the only access that
loads a read result from the local data, so the OR needs no enable.

Three of the inputs already exist as nets of the routed top, so no decode
is rebuilt from the word registers. The script finds them from the gates
of ``STATUS`` bit 6, which ECO 1 added in the same style, and checks that
each reads exactly the registers of its function:

.. list-table::
   :header-rows: 1

   * - Signal
     - Found as
     - Net
     - Registers read
   * - ``status_write`` (``strobe && word[7:0] == 2``)
     - the other input of the gate that joins ``data[6]`` in the error
       flag's next state
     - ``u_registers._0997_``
     - ``state[2:0]``, ``access_write``, ``word[9:0]``
   * - ``status_word`` (``word[7:0] == 2``)
     - the other input of the gate that reads the error flag into bit 6
     - ``u_registers._0217_``
     - ``word[7:0]``
   * - ``local_read`` (a read of the local space in ``ACCESS``)
     - the partner of that bit-6 term where it meets an AND-OR gate
     - ``net9981``
     - ``state[2:0]``, ``access_write``, ``word[9:8]``

The flop's ``Q_N`` gives the flag's complement, which both halves need, so
the mapping takes six logic spares and no inverter of the flag. This is
four fewer than the plan's estimate, which assumed a decode of its own.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Function
     - Why this one
   * - flag
     - ``spare_sync_sdfrbp_0`` (``sdfrbp_1``)
     - the register, ``Q_N`` = ``!flag``
     - the free ``core_clk`` flop nearest the ``STATUS`` registers (sync
       cluster, 170 um away; the axil cluster is on ``axil_clk``)
   * - clear
     - ``spare_sync_and2_0``
     - ``status_write & data[7]``
     - each gate is the free spare of its kind nearest the mean of what it
       joins, taken again once all its neighbours are placed
   * - next
     - ``spare_sync_o21ai_0``
     - ``!((!flag | clear) & !overrun)``, the flop's D
     - as above
   * - quiet
     - ``spare_sync_inv_1``
     - ``!overrun``
     - as above
   * - select
     - ``spare_sync_nand2_2``
     - ``!(local_read & status_word)``
     - as above
   * - read
     - ``spare_sync_nor2_2``
     - ``!(select | !flag)``
     - as above
   * - result
     - ``spare_s25_or2_0``
     - old D of ``read_hold[7]`` OR read, the new D
     - nearest ``read_hold[7]``, about 40 um from it in cluster s25

The flop keeps its clock leaf, scan enable and its place in its chain
(``SCD`` from ``spare_sync_sdfrbp_1``, ``Q`` to ``u_registers.data[15]``).
Its ``RESET_B`` moves from the cluster's ``tiehi`` to ``net4295``, a copy
of the core reset tree that resets the ``STATUS`` registers (604 copies
below ``_1331_``, the tree's root), whose wiring passes 2 um from the
flop's pin.

Change table and taps
=====================

``build/eco2/final/change_table.tsv`` has 22 rows over 21 nets: the flop's
three pins, the six gates' inputs and outputs, and the ``D`` pin of
``read_hold[7]``. Each tap is on the copy nearest the new pin with fewer
than 8 loads, a copy without held-layer wiring first. None needed a spare
buffer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net tapped
     - Loads before
     - Loads after
     - New load
   * - core reset
     - ``net4295``
     - 6
     - 7
     - ``spare_sync_sdfrbp_0/RESET_B``
   * - status write
     - ``u_registers._0997_``
     - 2
     - 3
     - ``spare_sync_and2_0/A``
   * - ``data[7]``
     - ``u_registers.data[7]``
     - 3
     - 4
     - ``spare_sync_and2_0/B``
   * - overrun
     - ``_0760_``
     - 4
     - 5
     - ``spare_sync_inv_1/A``
   * - local read
     - ``net9981``
     - 3
     - 4
     - ``spare_sync_nand2_2/A``
   * - status word
     - ``u_registers._0217_``
     - 5
     - 6
     - ``spare_sync_nand2_2/B``
   * - old D of ``read_hold[7]``
     - ``u_registers._0630_``
     - 1
     - 1 (gains the OR, loses the flop)
     - ``spare_s25_or2_0/A``

The seven tie nets that lose loads keep between 1 and 7 (none is emptied,
so row M5's allowance is not used). ``u_registers._0630_`` is the one
existing net that loses a load. Its old wiring ended on the moved pin, so
it is routed whole rather than trimmed: it is 7.3 um on Metal1 to Metal3
with no shape on a held layer, and a trim would have needed a cut of the
net's own wiring for one pin.

Routing
=======

The router moves neighbouring wires and clock trunks of any net it may
touch, so ``flow/eco2/route.tcl`` reads the patched DEF into a scratch
session in which the 25,460 other signal nets are special, their wiring
turned into special wires. Each net that gains a load keeps its wiring: a
temporary net joins its new pin to the point of its Metal2 or Metal3
wiring nearest that pin, where the temporary net gets a pin of its own on
a 1 um piece of that segment. The splice adds the temporary net's wiring
to the net's own as further paths, so the branch ends on the kept segment.
New nets and the tie nets that lose loads are routed whole. Routing is on
Metal2 to Metal4, with pins reached through Via1.

A first version joined each branch to the net's nearest pin. The router
then found no access point on four of the six pins (``DRT-0073``), since
the net's own access shut each small pin in. A tap on Metal4 was left with
a short to a Metal3 neighbour, since a piece of Metal4 can only be reached
from below with Via4 held, so taps are taken on Metal2 and Metal3.

Where a branch meets its net, the scratch session sees a short and small
pieces of metal (17 findings), which vanish at the splice; any other
finding stops the stage. On the spliced layout, the router's check of the
whole top finds 0 violations and the antenna check 0, also on the change's
nets alone.

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um)
     - Metal2 / Metal3 / Metal4 (um)
   * - branch of ``_0760_`` (overrun)
     - 186.4
     - 0.3 / 50.8 / 135.3
   * - branch of ``net9981`` (local read)
     - 210.7
     - 0.3 / 110.8 / 99.5
   * - branch of ``u_registers._0217_`` (status word)
     - 164.7
     - 0.8 / 45.0 / 118.9
   * - branch of ``u_registers._0997_`` (status write)
     - 164.9
     - 0.3 / 83.9 / 80.6
   * - branch of ``u_registers.data[7]``
     - 41.6
     - 3.3 / 38.3 / 0
   * - branch of ``net4295`` (core reset)
     - 2.9
     - 1.5 / 1.4 / 0
   * - seven new nets
     - 298.7
     - 50.8 / 202.9 / 44.9
   * - ``u_registers._0630_``
     - 37.2
     - 2.1 / 12.0 / 23.1
   * - seven tie nets
     - 188.6
     - 66.8 / 121.8 / 0
   * - total
     - 1,295.7
     -

The global route of the 21 nets ended with 0 tracks of overflow. It took
0.3 s, the detailed route 1.9 s and the routing stage 2.5 s.

Held layers
===========

Before routing, ``1_change`` lists the Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 shapes of each changed net
(``build/eco2/final/held_shapes.rpt``) and stops if a net routed whole has
one. None of the 21 nets has any: the taps chose copies without such
wiring, and each of the six tapped nets lies within the register file.
``4_finish`` lists them again on the final database and finds them as
released.

``make eco2-change-bad`` forces the status word tap onto the nearest net
with TopMetal1 wiring through a spare buffer, which takes over one of its
loads, so that the net would be routed whole. The stage stops before it
writes the patched DEF::

   forced: status_word taps net11133 through a spare buffer, a net with TopMetal1 wiring and 3 loads
   ECO: held-layer shapes would be removed with the wiring of net11133 (21 shapes, Metal5 TopMetal1 TopVia1EWNS Via4_YX)

.. image:: pictures/edu_top_eco2_closeup.png
   :width: 600

The close-up shows active areas in grey, the seven used spares outlined in
red and the new wiring by layer (Metal2 magenta, Metal3 green, Metal4
orange). The flag and five gates sit in the sync cluster (left), the OR in
cluster s25 beside ``read_hold[7]`` (top right). The long branches run
down to the register file's decode and the tracker's overrun flop.

Timing of the changed paths
===========================

Slack at the worst path through each touched point, from the flow's
extraction (slow corner for setup, fast for hold, functional mode).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup 2.1 / 2.2 (ns)
     - Hold 2.1 / 2.2 (ns)
   * - ``read_hold[7]/D``
     - 2.786 / 2.586
     - 0.284 / 0.312
   * - ``u_tracker.overrun`` Q
     - 2.581 / 2.483
     - 0.231 / 0.258
   * - ``data[7]`` Q
     - 7.088 / 6.979
     - 0.193 / 0.212
   * - status write gate
     - 4.821 / 4.499
     - 0.488 / 0.533
   * - status word gate
     - 3.895 / 3.674
     - 0.891 / 0.760
   * - local read buffer
     - 4.542 / 4.306
     - 0.623 / 0.644
   * - core reset root
     - 2.632 / 2.632
     - 0.363 / 0.363
   * - flag, D
     - tied / 4.499
     - tied / 0.213
   * - flag, ``RESET_B`` (recovery, removal)
     - tied / 5.321
     - tied / 0.942

Every path of the change keeps the routed margins (0.3 ns setup, 0.05 ns
hold). Sign-off's ``slack`` reads the level's worst setup +0.460 ns and
hold +0.097 ns, as on release 2.1.

Frozen figures
==============

From ``signoff run signoff/edu_top_compact_eco2.toml --only frozen,equiv,goals``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 2
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most the change table's 21
     - 21
   * - base layers, placement, clock tree, pins, pin order, outline
     - unchanged
     - 0 changes each
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - 0 changes each

``equiv`` proves the final netlist equal to the synthesized ECO 2 top: 116
outputs, 5,970 registers' next states, clocks and resets, and 716 macro
inputs.

Masks
=====

``make mask-compare`` flattens the ECO top's GDS and release 2.1's, with
the partitions merged, and compares the 40 layers that they hold, one by
one. It took 278 s on 4 threads::

   Masks to re-make: Metal2, Via1, Via2, Metal3, Via3, Metal4
   MASK COMPARE PASS: 6 of 40 layers differ, none outside Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Shapes that differ
     - Area that differs (um2)
   * - Via1
     - 19/0
     - 22
     - 0.848
   * - Metal2
     - 10/0
     - 81
     - 24.293
   * - Via2
     - 29/0
     - 81
     - 2.841
   * - Metal3
     - 30/0
     - 38
     - 134.050
   * - Via3
     - 49/0
     - 12
     - 0.433
   * - Metal4
     - 50/0
     - 6
     - 100.824

Metal1 is unchanged, since every new wire reaches its pin from Metal2
through Via1. Every difference lies within x 1355 to 1506 um and y 2006 to
2217 um, which holds the two clusters and the branches down to the register
file's decode.

Own checks
==========

``make eco2-checks`` runs the project's own scripts on the ECO top, with
release 2.1's partition and the netlists and parasitics of both levels'
sign-off runs. Every script passed::

   FLAT TIMING PASS
   VIEW COMPARE PASS (tolerance 0.1 ns)
   ...
   SPARES CHECK PASS
   MASK COMPARE PASS: 6 of 40 layers differ, none outside Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   every own sign-off script passed on edu_top_compact_eco2

Release 2.1's figures are those of *Sign-off of release 2.1, clean run*
and, for the view comparison, of *Views against flat timing on the compact
top*.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - ECO 2
     - Allowed
   * - flat timing, setup (slow, functional)
     - +0.250 ns at ``m_pix_tdata[40]``
     - +0.250 ns at ``m_pix_tdata[40]``
     - +0.15 ns or more
   * - flat timing, hold (fast)
     - +0.095 ns
     - +0.095 ns
     - 0 or more
   * - views against flat, largest gap better / worse
     - +0.054 / 0.056 ns
     - +0.054 / 0.056 ns
     - 0.1 ns
   * - clock insertion (slow) / skew
     - 3.717 to 4.416 / 0.308 ns
     - 3.717 to 4.416 / 0.308 ns
     - 5.1 / 0.7 ns
   * - scan shift, 128 bits through each chain
     - 9 chains, 0 wrong
     - 9 chains (2,262 or 2,263 flops on ``core_clk``, 95 on
       ``axil_clk``), 0 wrong
     - 0 wrong
   * - control outputs unknown after reset, four-state netlist run
     - none
     - none of 1,055 samples
     - none
   * - testbench in four states, on the level's sources
     - 12 of 12 runs
     - 12 of 12 runs, with the ECO 2 cases
     - every run
   * - static drop summed over both levels, VDD / VSS
     - 0.201% / 0.149%
     - 0.201% / 0.149%
     - 3% each
   * - outline against release 2.0
     - as in release 2.0
     - outline, 570 pin shapes, order of 337 pins and 4 partition places
       as in release 2.0
     - no change
   * - spares
     - 620 logic spares and flops, reach 204.4 um
     - 7 used as the change table lists, 613 left, reach 204.4 um, flop
       reach 201.8 um (``core_clk``) and 212.5 um (``axil_clk``)
     - 250 um
   * - mask comparison against release 2.1
     - not applicable
     - 6 of 40 layers differ, all within Metal1 to Metal4 and Via1 to Via3
     - none outside them

Strict antenna deck
===================

``make antenna-strict`` runs a copy of the kit's antenna deck that counts a
layer's area unless a diffusion joins the net by that layer, on the ECO
top's GDS of the working build (final DEF 2f76ebc72878, as above). It took
832 s on 2 threads, against 993 s on release 2.1's top. Every rule of the
deck finds 0, and no net reaches a limit (200 for metal, 20 for vias). The
ten worst metal ratios on the die are those of release 2.1's top, net for
net and figure for figure:

.. code-block:: text

   The 10 worst metal ratios on the die:
        metal     via  gates  where (um)           net
        199.7    0.69     15  1388.42 709.34       scan_enable_net_3_0
        199.4    0.83      4  1493.88 1756.66      net2690
        199.3    0.30      4  1515.07 1025.34      net3778
        199.1    0.60      4  1511.76 1221.90      net2100
        199.1    0.60      4  1608.72 985.62       net2173
        197.5    0.80      2  1267.12 314.70       _0399_
        197.5    0.80      2  819.97 1163.22       port_net_207927
        196.8    0.46      3  1670.69 1259.70      net2037
        195.4    1.32      2  99.00 1152.10        s_evt_tdata[43]
        195.0    1.32      2  2959.32 1167.22      net11343

   Nets at or over a limit (200 metal, 20 via): 0

The ECO's nets pass by layer choice alone. The report holds every net from
a metal ratio of 20 up.

.. list-table::
   :header-rows: 1

   * - Net
     - Release 2.1
     - ECO 2
   * - ``eco2_read`` (the read term, 157.5 um to the OR, mostly Metal3 and
       Metal4)
     - new
     - 125.6 (via 0.60)
   * - ``_0760_`` (overrun, with its new branch)
     - 22.7
     - 40.1 (via 0.49)
   * - ``eco2_result`` (the OR to ``read_hold[7]``, in place of
       ``u_registers._0630_``)
     - below 20
     - 21.4 (via 0.32)
   * - the other 11 nets of the change table and the 7 tie nets
     - below 20
     - below 20

These are the working build's figures. The deck was run again in the clean
run's build, with the same result (Sign-off, clean run).

Spares used and left
====================

The change takes 7 of the top's 620 logic spares and flops: the flop,
``and2``, ``o21ai``, ``inv``, ``nand2`` and ``nor2`` of the sync cluster
and the ``or2`` of s25. The sync cluster keeps 14 of its 20, s25 19, and
every other cluster all 20, so 613 are left. Seven tie nets lost loads and
none was emptied. The tables by cluster and kind, with the clusters
nearest the register file, are in *Twinberry-EDU integration notes*,
section ECO 2 (release 2.2).

Sign-off in the working build
=============================

The whole run, ``signoff run signoff/edu_top_compact_eco2.toml -j 8
--record`` on the layout above in the working build, took 37 minutes::

   PASS  frozen       12 of 12 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        48 of 48 items passed, 121 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  lvs          10 of 10 items passed, 539 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edu_top_compact_eco2: 30 passed; not applicable: lock, rebuilt, faults, record

The lock check was not applicable in that build, whose checkout has no
locked copy beside it. Against the last whole run of ``edu_top_compact``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_top_compact`` (2.1)
     - ``edu_top_compact_eco2``
   * - setup, worst
     - +0.460 ns
     - +0.460 ns
   * - hold, worst
     - +0.097 ns
     - +0.097 ns
   * - timed endpoints
     - 30,963
     - 30,967
   * - workload power
     - 111.414 mW
     - 111.414 mW
   * - wire length
     - 2,246,820 um
     - 2,247,910 um
   * - cell area
     - 583,134 um2
     - 583,134 um2

Sign-off, clean run
===================

The figures of record for release 2.2 come from a clean ``make signoff``
of all nine levels from a fresh clone of e6a7447, recorded in *Sign-off of
release 2.2, clean run*. Its verdict lines for the ECO levels follow.

::

   PASS  frozen       12 of 12 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS edu_top_compact_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PARTIAL edu_top_sky130_eco2 (not signed off): 4 passed; open: gatesim; ...

The clean run rebuilt the ECO top to the same final DEF, 2f76ebc72878, and
its own scripts passed on it with the figures above: flat setup +0.250 ns,
views within 0.054 ns, insertion 3.717 to 4.416 ns with 0.308 ns of skew,
all nine chains, the twelve four-state runs, the IR sum, the outline and
spares checks, and the mask comparison with the same six masks. The sky130
reference of the ECO 2 sources is open only on its listed ``tool:`` row.
``make antenna-strict`` on the clean run's ECO 2 GDS (879 s) gave the
working build's figures again: the ECO's nets at 125.6 (``eco2_read``),
40.1 (``_0760_``) and 21.4 (``eco2_result``), the rest under 20, and the
same ten worst nets on the die, at 199.7 at most.

Not run or not judged
=====================

- The figures in the sections above the clean run's come from the working
  build, on the same final DEF.
- The strict deck's figures for the seven tie nets, and release 2.1's
  figures for the tapped nets, were read from the two reports with
  ``scripts/checks/antenna_ratios.py --nets`` by hand, since ``make
  antenna-strict`` lists the change table's new nets only.
- The timing of the changed paths above is the flow's extraction, not
  sign-off's.
- The GDS writer stamps each run's date, so two runs give GDS files of the
  same geometry that differ in bytes. The final DEF is the same on every
  run.
