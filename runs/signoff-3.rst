===================================
Sign-off of release 1.1, clean run
===================================

This record is one ``make signoff`` on a fresh clone of commit 5b99519,
with ``build/`` a new link to an empty cache folder, as in *Sign-off from a
clean checkout*. It now builds five levels: the release partition and top
from their RTL to GDS, ECO 1 on the routed release top (*ECO 1 on the
routed top*), and the sky130 references of the release and the patched
RTL. It runs the sign-off command on each, then the project's own scripts
on both tops. It took 40 minutes and ended with "every level and script
ran without a failure".

The three layouts are byte for byte those of the working build and of
release 1.0: DEF sha256 b01eac0be5bc for the partition, 33da9c94f7e1 for
the release top and 8ed57b92cc25 for the top after the ECO.

Verdicts
========

::

   PASS  drc          3 of 3 items passed, 376 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 552 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edu_top: 31 passed; not applicable: frozen, rebuilt, faults

   PASS  frozen       4 of 4 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edu_top_eco1: 32 passed; not applicable: rebuilt, faults

   OPEN  gatesim      12 of 13 items passed, 100 s
   SIGNOFF PARTIAL edu_top_sky130 (not signed off): 4 passed; open: gatesim; ...
   OPEN  gatesim      12 of 13 items passed, 105 s
   SIGNOFF PARTIAL edu_top_sky130_eco1 (not signed off): 4 passed; open: gatesim; ...

Each sky130 reference is open only on its listed row, the gate-level run
on a final netlist that a synthesis-only level does not have. All twelve
bench runs pass on both synthesized sky130 netlists, 66,991 and 67,000
cells, none unmapped. The own scripts passed on ``edu_top`` (``make
checks``) and on ``edu_top_eco1`` (``make eco-checks``), the latter with
the figures of *ECO 1 on the routed top*.

Hand-off
========

``make handoff`` in the same clone then built the views of release 1.1 and
read each back in 74 seconds. Every slack of the read-back was within
0.002 ns of sign-off, every top view within 0.01 ns at its outputs, and no
port of a view better than flat timing by more than 0.05 ns (the reset
pins aside, whose bound no view carries). The manifest names release 1.1
and commit 5b99519327e6. Main files, in bytes:

.. list-table::
   :header-rows: 1

   * - View
     - Top after ECO 1
     - Partition (as in release 1.0)
   * - GDS
     - 65,851,200
     - 27,928,964
   * - LEF
     - 175,158
     - 143,430
   * - Liberty, shift mode, slow, typ, fast
     - 858,497, 881,609, 891,603
     - none
   * - netlist
     - 5,110,758 (sky130 reference 15,805,408)
     - 3,024,357

``signoff run signoff/edu_top_eco1.toml --release`` in the same clone, the
release bars with nothing open, ended with SIGNOFF PASS edu_top_eco1 (32
passed). ``make integration-tables`` on the same data rewrote the integration
tables and pin list for the top after the ECO.

Not run here
============

``make ci`` was run on a fresh clone of 09553e4, which differs from this
commit only in the sign-off figures record, the size of the ECO's pictures
and documents: 22 of 22 steps passed in 10 minutes 18 seconds. The
stricter antenna deck, dynamic drop and a memory test were not run, as for
release 1.0.
