==================================
Sign-off of release 5.0, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit 04d88dd, with
``build/`` a new link to an empty cache folder, the locked copy beside the
clone before the run started, an empty ``HOME``, a cleared environment
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only) and
``SIGNOFF_RECORD=1``, because both dense levels are new. It synthesizes the
levels from ``rtl/``, builds release 4.1's ``quad_hs`` and ``top_hs`` and
signs them off, builds release 5.0's ``quad_dense`` on the outline of its
own tables, signs it off, writes its views from sign-off's extraction,
builds ``top_dense`` on them and signs it off, runs the sky130 reference and
then the project's own scripts on both tops (``make hs-checks``, ``make
dense-checks``). It took 86 min 28 s and ended with ``every level and
script ran without a failure``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against release 4.1, or the working build
   * - ``quad_hs/final/edu_quad.def``, ``.gds``
     - e9c3835210fe, 8ea1e019d0fd
     - release 4.1's, byte for byte
   * - ``top_hs/final/edu_top.def``, ``.gds``
     - ac0828084d0d, 957500ac89ec
     - release 4.1's, byte for byte
   * - ``quad_dense/final/edu_quad.def``, ``.gds``
     - 9aa93f7a087e, 140f4fbf94d8
     - the working build's at the same commit
   * - ``top_dense/final/edu_top.def``, ``.gds``
     - 344321080ae4, 6319e62a1496
     - the working build's at the same commit

.. image:: pictures/edu_top_dense_5.0.png
   :width: 500

Verdicts
========

::

   SIGNOFF PASS edu_quad_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_hs: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS edu_quad_dense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_dense: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN  gatesim      12 of 13 items passed
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; not applicable: placement; ...  (--early)
   FLAT TIMING PASS
   every own sign-off script passed on edu_top_hs
   FLAT TIMING PASS
   every own sign-off script passed on edu_top_dense
   every level and script ran without a failure

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` instead
of comparing with it. It added the rows of both dense levels and left
release 4.1's unchanged. The sky130 reference's gate-level item stays open
on its ``tool:`` row (sign-off 1.6d still asks the synthesis-only level for
a routed database), and its twelve runs on the synthesized netlist pass.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_quad_dense``
     - ``edu_top_dense``
     - release 4.1 (partition, top)
   * - die area
     - 1,266,905 um2
     - 6,291,534 um2
     - 1,427,595 um2, 7,002,865 um2
   * - setup at the slow corner
     - +0.296 ns
     - +0.166 ns (``sync_line``)
     - +0.294 ns, +0.112 ns
   * - hold, worst corner and mode
     - +0.112 ns
     - +0.045 ns
     - +0.099 ns, +0.042 ns
   * - workload power, typical corner
     - 19.503 mW
     - 100.75 mW
     - 19.658 mW, 101.64 mW
   * - cell area
     - 363,350 um2
     - 577,380 um2
     - 362,985 um2, 577,562 um2
   * - wire length
     - 1,181,256 um
     - 2,182,562 um
     - 1,196,341 um, 2,248,571 um

Own scripts on release 5.0
==========================

Flat timing, every mode and corner, on the resolved reference, has no
negative slack::

       0.166  sync_line  ->  u_tracker.line_event$_DFF_PP0_                      (func, slow, setup)
       0.046  u_drain.u_stream.main_data[51]$_DFF_PP0_  ->  m_pix_tdata[51]      (func, fast, hold)
   FLAT TIMING PASS

The other scripts::

   VIEW COMPARE PASS (tolerance 0.1 ns): views within 0.015 ns of flat
   slow_1p08V_125C  18461 sinks  3.617 to 4.536 ns  skew 0.539 ns  mean 4.199 ns
   ok    slow_1p08V_125C: mean arrival 4.199 ns at the top's 6249 own registers, +0.041 ns from 4.158 ns
   CLOCK INSERTION PASS
   READ OFFSET PASS at all three corners (0.450 to 0.473 ns slow, 0.187 to 0.198 ns fast)
   read-data flops within 36.0 um of their A_DOUT pins (50 um allowed)
   SCAN SHIFT PASS (both levels); X CHECK PASS; BENCH FOUR-STATE PASS (12 runs)
   ok    latency 19 cycles at most to the last bank write over 40 isolated events, 20 allowed
   ok    event rate 1000.0 per 1,000 cycles
   VDD 0.174 %, VSS 0.135 %   IR SUM PASS
   OUTLINE CHECK PASS (both levels, against release 5.0's tables); LEF COMPARE PASS
   SPARES CHECK PASS: reach 208.6 um (partition, both bank channels with their clusters), 182.1 um (spine)
   ROUTE OVERFLOW PASS quad_dense: 1 global routes, 6 readings; top_dense: 7 global routes, 12 readings, no overflow
   both levels' netlists proved equal to their RTL

The margin against release 4.1: the partition's worst path is the SRAM read
into its read-data flop, which the outline does not move (+0.296 against
+0.294 ns). The top's and flat timing's worst path is the scan-sync input
``sync_line`` into the tracker, +0.166 against +0.114 ns flat. Its input
delay counts from the neighbours' fixed 5.1 ns of insertion and moved 3 ps,
the tracker's flop is clocked 0.069 ns later on the dense top's tree, and
the path inside is 0.020 ns longer. The mean arrival is 4.199 ns, 0.041 ns
over 4.158 ns, because the top's root delay aims with release 4.1's offset
of 0.045 ns between the flow's extraction and sign-off's, where the dense
top's is about 0.087 ns. The skew fell from 0.685 to 0.539 ns.

After the run, in the same clone
================================

``make handoff`` (3 min 58 s) built every view and read them back. The
clone's only change against its commit was ``runs/signoff.csv``, which the
run's ``--record`` had written, so the manifest names the commit with
changes::

   # Twinberry-EDU hand-off views, release 5.0, commit 04d88dd2ef8a+changes
   ok   edu_top_slow              +0.2986   +0.2973      +1.1490   +1.1486    331  0.0102  0.0132
   ok   edu_top_fast              +2.1164   +2.1152      +0.0448   +0.0453    331  0.0028  0.0028
   every view within 0.01 ns of sign-off at the outputs, and no port better than flat by more than 0.05 ns
   LEF OUTLINE PASS edu_quad   (size 1176 x 1077.3 and 312 pins as in doc/outline_5.0/edu_quad_dense)
   LEF OUTLINE PASS edu_top    (size 2859.84 x 2199.96 and 337 pins as in doc/outline_5.0/edu_top_dense)

``make handoff-bad`` rejected every broken input, and ``make
dense-checks-bad`` ended with every own script rejecting its broken inputs,
among them::

   flat timing rejected the late drain outputs, the short sync hold and the reference over every register
   clock insertion rejected the mean arrival of the top without its root delay cells
   read offset check rejected flops above the window and flops below it
   event figures rejected the staged pipeline at 21 cycles, the slow workload and the runs without a second update
   bank channel 1 ... (68.85 um between the halos) holds 0 of its 2 clusters

The strict antenna deck (``make antenna-strict CHECK_LEVEL=edu_top_dense``)
ran in the working build on the top's GDS, whose sha256 (6319e62a1496) is
this run's: ``pass strict antenna deck: no marker on
build/top_dense/final/edu_top.gds``. ``make integration-tables`` and ``make
release-table-5.0`` were run on copies of the working build's layouts, sign-off
runs and own checks, which are this run's byte for byte in their DEF and GDS.
``make hs-checks-bad`` was not run in this clone.
