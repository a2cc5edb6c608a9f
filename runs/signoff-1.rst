=========================
Sign-off of both levels
=========================

This record gathers the sign-off command's runs on the final layouts of
both levels, the routed partition of *First routed partition, edu_quad* and
the routed top of *First routed top, edu_top*, after the fixes that their
first whole runs called for. No layout changed between these runs.

Partition
=========

The whole run on the partition's final GDS passes every check.

::

   PASS  gatesim      22 of 22 items passed, 608 s
   PASS  lvs          10 of 10 items passed, 379 s
   PASS  drc          3 of 3 items passed, 662 s
   SIGNOFF PASS edu_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
===

The top's whole run from 00:51 passed DRC (0 violations, extra rules
included, about 85 minutes) and every timing and layout check, and failed
five checks, each for a cause outside the layout:

- ``gatesim``, the ``registers`` run from one random start. The partitions'
  table registers sit behind a clock gate that opens only on writes, and
  with the top's reset synchronizer starting at 0 their asynchronous reset
  never fell in two-state simulation, so they kept their start values. In
  silicon the reset acts on its level. The bench now raises test mode while
  both reset pins fall at the start, so every asynchronous reset sees an
  edge (bc4dac9).
- ``equiv`` and ``rtl`` refused the configuration's name for the
  partitions' scan inputs. These pins are tied in the RTL and carry the
  top's chains in the layout, and reach only scan inputs that
  ``scan_en = 0`` deselects, so the comparison now holds them at 0.
- ``lvs`` and ``levels`` need the partition's whole run on the GDS that the
  top merges, which had been streamed again after the partition's first
  run. The partition run above is on that GDS.

A run of every check but DRC on the same GDS then passed all of them.

::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          10 of 10 items passed
   PASS  levels       1 of 1 items passed
   FAIL  gatesim      22 of 23 items passed
         fail pending/final/test=registers: nothing fails under the pending row
   SIGNOFF FAIL edu_top (not signed off): 28 passed; failed: gatesim; not run: drc

The only failure was the stale pending row, which was then removed, and a
whole run of the top on the same GDS followed.

::

   PASS  gatesim      22 of 22 items passed, 166 s
   PASS  lvs          10 of 10 items passed, 186 s
   PASS  drc          3 of 3 items passed, 521 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS edu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC took 521 s here, against about 85 minutes in the 00:51 run, which ran
beside other heavy jobs and close to the machine's memory.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``edu_quad``
     - ``edu_top``
   * - Setup slack, slow corner (ns)
     - +0.769
     - +0.236
   * - Hold slack, fast corner (ns)
     - +0.056
     - +0.099
   * - Clock skew over the level's own registers (ns)
     - 0.214
     - 0.103
   * - Static IR drop (%)
     - 0.034
     - 0.130
   * - Power on the workload (mW)
     - 18.5
     - 107.4 (partitions included)
   * - DRC violations
     - 0
     - 0

Flat timing through both levels (the project's own script, with both
levels' netlists and SPEF) gives +0.023 ns of setup at the slow corner on
``m_pix_tdata[2]`` and +0.007 ns of hold at the fast corner on
``m_pix_tdata[55]``, about 0.2 ns less than the top's run on the
partitions' views. The insertion delay to every flop and SRAM clock pin is
4.583 ns at most at the slow corner, with 0.291 ns of skew. Every scan chain
shifts a 128-bit pattern through with its traced length (1,500 and 1,501
flops in the partition, 2,234 to 2,236 in chains 0 to 7 of the top and 93
in chain 8), and no control output of the top is unknown after reset.

Rebuilding both levels from a clean checkout (``make quad-finish
quad-views top-finish top-gds``, 53 s on 8 threads) gave DEF files equal
byte for byte to the ones signed off. The GDS files differ only in their
header's date.

Not run here: ``make signoff`` end to end from a clean checkout. Its
layout steps were rebuilt from a clean checkout as above, and its sign-off
steps are the two whole runs of this record.
