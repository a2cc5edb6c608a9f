==================================
Sign-off of release 5.1, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit 7b0a41d, with
``build/`` a new link to an empty cache folder, the locked copy beside the
clone before the run started, an empty ``HOME``, a cleared environment
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only) and
``SIGNOFF_RECORD=1``, because the top is new. It synthesizes both levels
from ``rtl/``, builds ``quad_dense`` on release 5.0's outline tables, signs
it off, writes its views from sign-off's extraction, builds ``top_dense`` on
them and signs it off, runs the sky130 reference and then the project's own
scripts (``make dense-checks``, ``make reset-crossings``). It took
70 min 46 s and ended with ``every level and script ran without a failure``.

An earlier clean run at 37c4fc2 was stopped during the top's sign-off, when
CI's sky130 steps found the acknowledge fault of the register file (*Function
of release 5.1's repairs of the top*). Its partition had passed, and its top
was the working build's byte for byte (DEF 437bb2812014).

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against release 5.0, or the working build
   * - ``quad_dense/final/edu_quad.def``, ``.gds``
     - 9aa93f7a087e, 140f4fbf94d8
     - release 5.0's, byte for byte
   * - ``top_dense/final/edu_top.def``, ``.gds``
     - e570859d8c72, 8fb6e7c3815f
     - the working build's at the same commit

.. image:: pictures/edu_top_dense_5.1.png
   :width: 500

Verdicts
========

::

   SIGNOFF PASS edu_quad_dense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_dense: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN  gatesim      12 of 13 items passed, 269 s
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; not applicable: placement; ...  (--early)
   FLAT TIMING PASS
   every own sign-off script passed on edu_top_dense
   RESET CROSSINGS PASS: 75 source register bits of 2 qualified crossings, none cleared or set asynchronously by a reset that lets their readers run on
   every level and script ran without a failure

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` instead
of comparing with it; it renewed the top's rows (15,500 cells, setup
+0.169 ns, hold +0.048 ns, 101.23 mW) and left the partition's as they
were. The sky130 reference's bench passes on the RTL, and its gate-level
item stays open only on its ``tool:`` row: sign-off 1.6d, tried again here,
still asks the synthesis-only level for a routed database, while the twelve
runs on its synthesized netlist (65,102 cells) pass from three random
starts and from all ones.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_quad_dense``
     - ``edu_top_dense``
     - release 5.0 (partition, top)
   * - setup at the slow corner
     - +0.296 ns
     - +0.169 ns (``sync_line``)
     - +0.296 ns, +0.166 ns
   * - hold, worst corner and mode
     - +0.112 ns
     - +0.048 ns
     - +0.112 ns, +0.045 ns
   * - workload power, typical corner
     - 19.503 mW
     - 101.23 mW
     - 19.503 mW, 100.75 mW
   * - cell area
     - 363,350 um2
     - 594,321 um2
     - 363,350 um2, 577,380 um2
   * - wire length
     - 1,181,256 um
     - 2,209,930 um
     - 1,181,256 um, 2,182,562 um
   * - coverage, lines and branches
     - 433 of 433, 186 of 186
     - 893 of 893, 405 of 405
     - 100% at both levels

Own scripts on release 5.1
==========================

Flat timing, every mode and corner, on the resolved reference, has no
negative slack::

       0.169  sync_line  ->  u_tracker.line_event$_DFF_PP0_                      (func, slow, setup)
       0.048  u_drain.u_stream.main_data[44]$_DFF_PP0_  ->  m_pix_tdata[44]      (func, fast, hold)
   FLAT TIMING PASS

The other scripts::

   VIEW COMPARE PASS (tolerance 0.1 ns): views within 0.020 ns of flat
   slow_1p08V_125C  18531 sinks  3.479 to 4.392 ns  skew 0.547 ns  mean 4.131 ns
   ok    slow_1p08V_125C: mean arrival 4.131 ns at the top's 6319 own registers, -0.027 ns from 4.158 ns
   CLOCK INSERTION PASS
   READ OFFSET PASS at all three corners; SCAN SHIFT PASS (both levels); X CHECK PASS
   BENCH FOUR-STATE PASS (12 runs)
   ok    latency 19 cycles at most to the last bank write over 40 isolated events, 20 allowed
   ok    event rate 1000.0 per 1,000 cycles, four-state workload run
   VDD 0.229 %, VSS 0.161 %   IR SUM PASS
   OUTLINE CHECK PASS (both levels, against release 5.0's tables); LEF COMPARE PASS (both)
   SPARES CHECK PASS: reach 208.6 um (partition), 189.0 um (spine)
   ROUTE OVERFLOW PASS quad_dense: 1 global routes, 6 readings; top_dense: 14 global routes, 10 readings, no overflow
   both levels' netlists proved equal to their RTL

Against release 5.0 the top's worst setup path is the same input and gained
0.003 ns, and the mean arrival moved from 4.199 to 4.131 ns with the root
delay's new offset; the skew rose from 0.539 to 0.547 ns. The IR drop of
the top rose from 0.138% to 0.193% on ``VDD`` with its 0.49 mW more.

After the run, in the same clone
================================

The clone was brought to a400b59, which adds the hand-off's and the
integration tables' rules for release 5.1 and documents, and changes no
input of the layouts or sign-off runs. Its one local change was
``runs/signoff.csv`` as the run's ``--record`` wrote it, so the manifest
names the commit with changes. ``make handoff`` (7 min 18 s) built every
view and read them back::

   # Twinberry-EDU hand-off views, release 5.1, commit a400b5919ae6+changes
   ok   edu_top_slow              +0.2878   +0.2876      +1.0375   +1.0378    331  0.0149  0.0180
   ok   edu_top_fast              +2.1002   +2.1006      +0.0474   +0.0480    331  0.0077  0.0085
   ok   edu_top_shift_slow        +3.2361   +3.2393      +1.0375   +1.0378    333  0.0150  0.0179
   every view within 0.01 ns of sign-off at the outputs, and no port better than flat by more than 0.05 ns

``make handoff-bad``, ``make dense-checks-bad`` and ``make
integration-tables-bad`` rejected every broken input, among them::

   the hand-off rejected the unjudged layout, the other port tables, the period of 8.333 ns, ...
   flat timing rejected the late drain outputs, the short sync hold and the reference over every register
   clock insertion rejected the mean arrival of the top without its root delay cells
   spares check rejected the bank channel left without its clusters
   every own sign-off script rejected its broken inputs
   the table script refused ... the moved pin, the swapped pins, ... the moved partition and the unread flat path

``make integration-tables RELEASE_5_0_BUILD=DIR`` then wrote the
integration notes' tables against release 5.0's build and hand-off, made at
release 5.0's commit (INTEGRATION TABLES PASS). That build gave release
5.0's DEF and GDS byte for byte and its recorded verdicts and figures. Its
checkout fails ``lock`` on the two limits files of the unused ECO levels,
which were locked after it, so its runs used the locked copy as it stood at
release 5.0.

The strict antenna deck (``make antenna-strict CHECK_LEVEL=edu_top_dense``)
ran in the working build on the top's GDS, whose sha256 (8fb6e7c3815f) is
this run's: ``pass strict antenna deck: no marker on
build/top_dense/final/edu_top.gds``.

Not run in this clone: ``make reset-crossings-bad`` (CI runs it; it failed
on release 5.0's slave as required there) and the function checks'
``-bad`` targets, which CI runs.
