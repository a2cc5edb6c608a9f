==================================
Sign-off of release 2.2, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit
e6a74470718ee6def73b2c5afaeaa980ec6e76d8, with ``build/`` a new link to an
empty cache folder, an empty ``HOME`` and ``SIGNOFF_RECORD=1``, because the
ECO 2 top is a new level with figures of its own. It builds the nine
levels, with ECO 2 made on the routed compact top (*ECO 2 on the routed
compact top*), runs the sign-off command on each, then the project's own
scripts on all four tops. It took 2 hours 17 minutes, with a CI run beside it for 17 minutes. Every sign-off run passed, and
every own script passed on every top.

The six layouts are byte for byte those of the working build, and those of
releases 1.0 to 2.1 are unchanged. The compact top rebuilt to its release
2.1 DEF with the ECO 2 patches committed (design review, row M2).

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF sha256
   * - ``edu_quad``
     - b01eac0be5bc
   * - ``edu_top``
     - 33da9c94f7e1
   * - ``edu_top_eco1``
     - 8ed57b92cc25
   * - ``edu_quad_compact``
     - a900764293b8
   * - ``edu_top_compact``
     - 00d660234101
   * - ``edu_top_compact_eco2``
     - 2f76ebc72878

Verdicts
========

::

   SIGNOFF PASS edu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS edu_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS edu_quad_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       12 of 12 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  lvs          10 of 10 items passed, 500 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS edu_top_compact_eco2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PARTIAL edu_top_sky130 (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_eco1 (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_eco2 (not signed off): 4 passed; open: gatesim; ...

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` in place
of comparing with it, so it is not applicable here. It wrote the file
unchanged: the rows of the ECO 2 top, first recorded from the working
build's whole run on the same DEF, hold the same figures. Each sky130 reference
is open only on its listed row, the gate-level runs on a final netlist,
which a synthesis-only level has none of.

ECO 2 top
=========

The [frozen] table compares the final layout with the routed top of release
2.1 (DEF 00d660234101). Its twelve items pass: base layers, placement,
clock tree, pins, pin order and outline unchanged, and no shape changed on
Via4, Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2. The goals read 0
cells added, removed, resized and moved, and 21 nets rerouted against the
change table's 21. ``equiv`` proves the final netlist equal to the
synthesized ECO 2 sources, so the hand mapping on the spares holds: 5,970
registers, 116 outputs, clocks, resets and the macros' inputs. The ECO 2
sources synthesize to 17,742 top cells (16,124 logic cells), against
17,765 for release 2.1's sources, and 66,955 cells on sky130.

The top's figures equal release 2.1's: setup +0.460 ns and hold +0.097 ns,
workload power 111.414 mW, static drop 0.171% on the top's own grid, and
wire length 2,247,910 um against 2,246,825 um (+1,085 um of new wire).

Own scripts
===========

The own scripts ended with "every own sign-off script passed" on all four
tops, ``edu_top``, ``edu_top_eco1``, ``edu_top_compact`` and
``edu_top_compact_eco2``. On the ECO 2 top:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing
     - setup +0.250 ns at ``m_pix_tdata[40]`` (goal +0.15 ns), hold +0.095 ns
   * - views against flat
     - views better by 0.054 ns at most, 0.1 ns allowed
   * - clock insertion
     - 3.717 to 4.416 ns at the slow corner, skew 0.308 ns, over 18,132
       sinks and 32 SRAMs
   * - scan shift
     - all nine chains, 128 bits each, none wrong
   * - four-state runs
     - the netlist's X check, and the ECO 2 bench, 12 of 12 runs
   * - IR sum
     - VDD 0.030% + 0.172% = 0.201%, VSS 0.036% + 0.114% = 0.149%
   * - outline check against release 2.0
     - outline, 570 pin shapes, the order of 337 pins, 4 partition places
   * - spares check with the change table
     - 7 spares used, 613 logic spares and flops left, reach 204.4 um
   * - mask comparison against release 2.1
     - 6 of 40 layers differ: Metal2, Via1, Via2, Metal3, Via3, Metal4

Views against flat pass on the other tops too, within 0.054 ns on
``edu_top_compact`` and 0.058 ns on ``edu_top`` and ``edu_top_eco1``.

Release 2.1 and release 2.2
===========================

The table is generated by ``make release-table-2.2`` from this run's build.

.. include:: ../doc/release_compare_2.2.rst
   :start-line: 1

Hand-off, antenna deck and CI
=============================

``make antenna-strict`` ran the kit's stricter antenna deck on this run's
ECO 2 GDS once the run had ended, in 879 s on 2 threads. No net on the die
is at or over a limit (200 for metal, 20 for vias). The ECO's fourteen nets
pass, the worst ``eco2_read`` at 125.6, ``_0760_`` at 40.1 and
``eco2_result`` at 21.4, the other eleven under 20. The ten worst on the
die are those of release 2.1's top:

.. code-block:: text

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
   ANTENNA RATIOS PASS

The hand-offs were built in the working build at 5cc7358, on the same
final DEFs, while this run went on. ``make handoff`` built release 2.2
with its manifest, mask list and change table, every view read back within
its tolerance (the top's slow view at +0.4601 ns against +0.4603 ns at
sign-off, below), and ``make handoff HANDOFF_RELEASE=2.1`` built release
2.1 with its manifest (+0.4602 ns there). ``make handoff-lef-compare`` found both LEF files equal
to release 2.0's, and its ``-bad`` case failed a pin moved by one track:

.. code-block:: text

   # ok   edu_top_slow              +0.4601   +0.4603      +1.0884   +1.0883    331  0.0232  0.0205  not compared: axil_rst_n, core_rst_n
   PASS  edu_quad: size 1254.72 x 1137.78 and 314 pins with their directions, layers and shapes as in build/release-2.0/lef/edu_quad.lef
   FAIL  pin s_evt_tdata[0] shapes [('Metal3', '0.000', '1143.980', '0.720', '1144.180')], release has [('Metal3', '0.000', '1143.560', '0.720', '1143.760')]

``make ci`` passed 35 of 35 steps in 17 min 3 s on a fresh clone of
ab01633 with an empty ``HOME``, beside this run, and in 13 min 39 s at
a052cb8 on a quieter machine.

Open and weak points
====================

- The GDS writer stamps each run's date, so GDS files of the same geometry
  differ in their bytes from run to run. The DEFs repeat byte for byte.
- The hand-offs and their LEF comparison ran in the working build, not in
  this clone.
- The timing of the ECO's changed paths in *ECO 2 on the routed compact
  top* is the flow's extraction; sign-off's reads the top's worst paths
  only, which the change does not move.
- The three sky130 ``tool:`` rows stand. The gate-level check of the
  sky130 ECO 2 reference fails on its missing final netlist as those of the
  other two do, and its twelve bench runs pass on the synthesized netlist
  from three random starts and from all ones.
- The weaknesses that release 2.1 lists stand for release 2.2 too: no
  dynamic drop analysis, no SRAM memory test, scan shown to shift but not
  capture, density and fill left to the die, neighbour hold at the typical
  and fast corners resting on the planned lag, the partition's constant
  trees not sized by the top's rule, and the listed mutant survivors (the
  same five on the ECO 2 copy; no mutant of the draw fell in the new flag's
  logic, and twelve hand-made ones there were all caught).
