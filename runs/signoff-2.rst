================================
Sign-off from a clean checkout
================================

This record is one ``make signoff`` on a fresh clone of commit cb24b87
(RTL eece16e), with ``build/`` a new link to an empty cache folder. The
layout stages run at 8 threads (``THREADS`` in the flow), synthesis at 8
and each sign-off run with ``-j 8``. It builds both IHP levels from their
RTL to GDS, synthesizes the sky130 reference, runs the sign-off command on
each level and then the project's own scripts (``make checks``). It took
27 minutes and ended with "every level and script ran without a failure".

Two clean runs came before it on the same day:

- At 94a9bc1, before any of the changes below, the same command passed
  every level and script in 21 minutes on the layouts of *Sign-off of both
  levels*.
- At b06bf9d, after them, ``SIGNOFF_RECORD=1 make signoff`` renewed
  ``runs/signoff.csv`` from its two IHP runs and passed everything else.
  Its layouts are byte for byte those of this run.

Verdicts
========

::

   PASS  drc          3 of 3 items passed, 548 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 756 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edu_top: 31 passed; not applicable: frozen, rebuilt, faults

   OPEN  gatesim      12 of 13 items passed, 132 s
   SIGNOFF PARTIAL edu_top_sky130 (not signed off): 4 passed; open: gatesim; ...

The goals check now reads the frozen outlines of the locked limits, and
both levels meet them (1,753,744.6 and 8,388,624.4 um2). The sky130
reference runs only the checks that a synthesis-only level can serve. Its
one open item is the gate-level check's final netlist, which it does not
have, and the listed row in ``signoff/pending`` covers it. All twelve bench
runs pass on its synthesized netlist.

What changed since *Sign-off of both levels*
============================================

- The partition holds a drain start that arrives during the bank sweep
  (design review, row T1). That is 36 more cells in each partition.
- Each SRAM's clock pins have a leaf of their own, and its read-data flops
  four leaves of eight (row R9, *Second routed partition, edu_quad*).
- The partition views are written from parasitics scaled to their corner
  (row C2, *Partition views against flat timing*).
- No adjusted routing region covers the channels, the spine takes 0.55 on
  Metal2, and the route stage allows no overflow (row C1, *Second routed
  top, edu_top*).
- The drain outputs are padded for hold again on extracted wires after
  detailed routing (row C3).
- The own flat-timing script reads the layout's Liberty release, and two
  own scripts joined ``make checks``: views against flat timing and the
  read-path leaf skew.

Figures
=======

.. list-table:: Before (*Sign-off of both levels*) and after (this run)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition setup, slow corner (ns)
     - +0.769
     - +0.762
   * - partition hold, fast corner (ns)
     - +0.056
     - +0.072
   * - top setup, slow corner (ns)
     - +0.236
     - +0.381, ``m_pix_tdata[18]``
   * - top hold, fast corner (ns)
     - +0.099
     - +0.113
   * - flat setup through both levels, slow (ns)
     - +0.023 (+0.131 with the layout's Liberty release)
     - +0.233, ``m_pix_tdata[18]``
   * - flat hold through both levels, fast (ns)
     - +0.007 (+0.056 with the layout's Liberty release)
     - +0.072, SRAM write inputs; drain outputs +0.100
   * - views against flat, worst difference on a partition pin
     - up to 0.156 ns better on views (not checked then)
     - within 0.06 ns, check passes
   * - insertion to every flop and SRAM clock pin, slow (ns)
     - 4.583 at most, 0.291 skew
     - 3.739 to 4.431, 0.298 skew
   * - read-path leaf skew, worst SRAM (ns)
     - 0.050
     - 0.025
   * - global-route overflow of the top (tracks)
     - 5
     - 0
   * - static drop, VDD, partition + top
     - 0.034% + 0.130%
     - 0.028% + 0.116% = 0.145% (VSS 0.120%)
   * - power, workload (mW)
     - 107.4
     - 108.2
   * - cells, synthesis, partition / top
     - 15,355 / 17,801
     - 15,391 / 17,801
   * - placed cells, partition / top
     - 19,970 / 26,188
     - 20,583 / 25,444
   * - coverage, lines and branches, partition / top
     - 100% and 99.43% / 99.76% and 99.21%
     - 100% / 100%, with three written exclusions
   * - mutants caught, all and control, partition / top
     - 29 of 30, 18 of 20 / 29 of 30, 16 of 20
     - 29 of 30, 18 of 20 / 29 of 30, 16 of 20
   * - DRC, LVS
     - clean
     - clean

Slack is sign-off's. Flat timing, views against flat, insertion, leaf skew
and the summed drop are the project's own scripts on the same run's
netlists and parasitics. The partition's hold at the fast corner is on the
write data into an SRAM, and so is flat hold.

The own scripts, as they ended in this run::

   CLOCK INSERTION PASS
   LEAF SKEW PASS
   SCAN SHIFT PASS          (chains 0 to 7 of 2,235 to 2,237 flops, chain 8 of 93)
   IR SUM PASS
   ok    outline 3302 x 2540 um, aspect 1.30
   every own sign-off script passed

Hand-off and CI
===============

``make handoff`` then built the views from this run's build folder, at
commit dfd0b86, which differs from cb24b87 only in documents and the
regenerated port and size tables. Every view was read back: each level
linked from its hand-off netlist, LEF and Liberty and timed with its
hand-off SPEF and SDC within 0.001 ns of sign-off in both modes at all
three corners, and the top's GDS holds four routed ``edu_quad`` equal to
the partition's own. ``make handoff-bad`` saw each of its five broken
inputs rejected. ``make ci`` on a fresh clone of cb24b87 passed 15 of 15
steps in 8.4 minutes, with an empty ``HOME``.

.. image:: pictures/edu_top_signoff_2.png
   :width: 400

.. image:: pictures/edu_quad_signoff_2.png
   :width: 300

Release 1.0
===========

Release 1.0 is commit 37785a4, tagged v1.0. ``make signoff`` was run once
more on a fresh clone of it, with an empty build folder: every level and
script passed again in 22 minutes, with the same verdicts and DEF files
byte for byte equal to the run above. ``make handoff`` on that build then
built and read back every view. The sign-off command's release bars
(``signoff run ... --release``) were run on the same build and passed::

   SIGNOFF PASS edu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS edu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Hand-off views of release 1.0 (``build/handoff/``, bytes)
   :header-rows: 1

   * - View
     - Partition ``edu_quad``
     - Top ``edu_top``
   * - GDS
     - 27,928,964
     - 65,821,582, partitions merged
   * - LEF
     - 143,430
     - 175,158
   * - Liberty, slow / typical / fast
     - 794,502 / 786,231 / 790,960
     - 847,896 / 871,585 / 882,030
   * - netlist
     - 3,024,357
     - 5,108,032 (sky130 reference 15,803,907)
   * - SPEF, slow / typical / fast
     - 21,062,632 / 21,062,629 / 21,062,632
     - 30,940,023 / 30,940,020 / 30,940,023
   * - SDC, func and shift, three corners each
     - 2,275 to 5,133
     - 5,443 to 6,703

The manifest beside the views gives each file's sha256, and the port table
(16,462 bytes) goes with them.

What was not run
================

- Density and metal fill, left to the die.
- Any analysis of dynamic drop.

After the release the own timing scripts took the typical corner as well,
on this run's data: insertion 2.394 to 2.803 ns with 0.158 ns of skew, and
flat hold +0.141 ns.

The kit's antenna deck, in a stricter copy that counts no diode (a sed
edit of ``antenna.drc`` made at run time, not part of the project), was
then run by hand in KLayout on both release GDS files: 31 rule categories
and no marker on either (6.5 minutes for the top, 2.4 for the partition).
It was not tried on a broken input, so it stands as a reading, not as one
of the project's checks.

The bench then took the last two untested meeting cases (commit dbe955f).
``make signoff`` on a fresh clone of 7cd06fa passed every level and script
again in 21 minutes (SIGNOFF PASS, 30 and 31 checks), on DEF files equal to
those above, and ``make ci`` on the same commit passed 15 of 15 steps in
7.5 minutes.
