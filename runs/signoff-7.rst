==================================
Sign-off of release 3.0, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit
365f6afd, with ``build/`` a new link to an empty cache folder, an empty
``HOME``, a cleared environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` only) and ``SIGNOFF_RECORD=1``, because both IHP levels are
new. It synthesizes the three levels of release 3.0 from ``rtl/``, builds
``quad_lp`` and ``top_lp`` to GDS, runs the sign-off command on
``edu_quad_lp``, ``edu_top_lp`` and the sky130 reference, then the
project's own scripts on the top (``make lp-checks``). It took 44 min
55 s. Both IHP levels passed their whole runs, and every own script passed.

The layouts are byte for byte those of the working build and of the
second pass of *Layout of the low-power spin, first run*, and
the GDS files now repeat as well, since the writer no longer stamps the
date.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``quad_lp/final/edu_quad.def``
     - d1e7ac39b418
   * - ``top_lp/final/edu_top.def``
     - 930d1e152541
   * - ``quad_lp/final/edu_quad.gds``
     - dc7af0ed7283
   * - ``top_lp/final/edu_top.gds``
     - e3cfe261793e

.. image:: pictures/edu_top_lp.png
   :width: 500

Verdicts
========

::

   SIGNOFF PASS edu_quad_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS edu_top_lp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   OPEN  gatesim      12 of 13 items passed, 168 s
   SIGNOFF PARTIAL edu_top_sky130_lp (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_lp (not signed off): 4 passed; not applicable: placement; ...  (--early)
   every own sign-off script passed on edu_top_lp
   every level and script ran without a failure

The clone had no locked copy beside it when the run started, so ``lock``
found nothing to compare on the two IHP levels and reads "not applicable".
It was run again in the same clone, with the copy in place, once the run had
ended (``signoff run signoff/LEVEL.toml --only lock --out
build/signoff/LEVEL.lock``), and passed on both levels (3 of 3 items). The
sky130 runs started after the copy was in place, and their ``lock``
passed. With ``--record`` the ``record`` check writes ``runs/signoff.csv``
instead of comparing with it, so it is not applicable here. It wrote the
rows of both new levels, committed as they came out. The sky130 reference
is open only on its listed 'tool:' row: the gate-level check asks this
synthesis-only level for a routed database, and the 12 bench runs pass on
its synthesized netlist (64,655 cells, all mapped).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Workload power, typical corner
     - 111.414 mW
     - 87.967 mW (top's cells 20.242, each partition 16.931)
   * - Setup at the slow corner: partition, top, flat
     - +0.774, +0.460, +0.250 ns
     - +0.702, +0.483, +0.308 ns
   * - Hold, worst of both modes and all corners: partition, top, flat
     - +0.095, +0.097, +0.095 ns
     - +0.065, +0.096, +0.065 ns
   * - Mean ``core_clk`` arrival, slow corner
     - 4.158 ns
     - 4.160 ns (own script; sign-off 4.1598); ``axil_clk`` 4.302 ns
   * - Insertion and skew, slow corner
     - 3.717 to 4.416 ns, 0.308 ns
     - 3.784 to 4.479 ns, 0.297 ns
   * - SRAM leaf skew
     - 0.024 ns
     - 0.020 ns
   * - Views against flat
     - 0.054 ns
     - 0.046 ns
   * - IR sum, VDD and VSS
     - 0.201%, 0.149%
     - 0.167%, 0.137%
   * - Partition utilization at floorplan and placed
     - 65.0%, 67.0%
     - 65.2%, 67.2%
   * - Placed cells, partition and top
     - 20,632 and 26,701
     - 20,247 and 23,614
   * - Wire length, partition and top
     - 1,171,170 and 2,247,910 um
     - 1,184,375 and 2,222,576 um
   * - Spare reach, partition and spine
     - 216.2 and 204.4 um
     - 215.6 and 196.9 um
   * - Event rate and latency
     - 1,000 per 1,000 cycles, 19 cycles
     - 1,000 per 1,000 cycles, 18 cycles over 24 isolated events
   * - Coverage and mutants, top
     - 100% lines and branches, 29 of 30
     - 100% lines and branches, 29 of 30, the same five survivors

The flat timing's tightest setup path is still a drain output
(``u_drain.u_stream.main_data[58]`` to ``m_pix_tdata[58]``, +0.308 ns), and
its tightest hold is the SRAM write data in the partition
(``written_1[22]`` to the macro, +0.065 ns at the fast corner). The
partition's hold fell from +0.095 to +0.065 ns, since ``written_1`` is now
clocked behind a gate.

Own scripts
===========

::

   FLAT TIMING PASS
   ok    slow_1p08V_125C: mean arrival 4.160 ns at the top's 6249 own registers, +0.002 ns from 4.158 ns
   CLOCK INSERTION PASS
   VIEW COMPARE PASS (tolerance 0.1 ns)
   LEAF SKEW PASS
   ok    event rate 1000.0 per 1,000 cycles, four-state workload run
   ok    latency 18 cycles at most over 24 isolated events, 20 allowed
   EVENT FIGURES PASS
   IR SUM PASS
   OUTLINE CHECK PASS   (quad_lp: outline, 438 pins, 312 in order, 4 SRAMs, abstract)
   OUTLINE CHECK PASS   (top_lp: outline, 570 pins, 337 in order, 4 partitions)
   reach    215.6 um at most, rebuffer692 to c03, over 19570 standard cells; 250 um allowed
   reach    196.9 um at most, hold15351 to s12, over 20291 standard cells; 250 um allowed
   ROUTE OVERFLOW PASS top_lp: 8 global routes, 16 readings, no overflow
   every own sign-off script passed on edu_top_lp

Scan shift through every chain, the four-state run of the netlist and of
the testbench, both LEF files against release 2.0's, and equivalence of
both levels' netlists to the RTL passed in the same target.

After the run, ``make lp-checks-bad`` in the same clone (2 min 54 s)
showed every own script failing on its broken inputs, ending with "every
own sign-off script rejected its broken inputs".

What was not run
================

The strict antenna deck of release 2.2 was not run on release 3.0's GDS.
No dynamic drop, memory test or scan capture was analysed, as in release
2.2. The hand-off and the release and integration tables were made after
this run from its build (section Release 3.0 of the README).
