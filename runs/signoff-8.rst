==================================
Sign-off of release 4.0, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit eb4f851,
with ``build/`` a new link to an empty cache folder, the locked copy beside
the clone before the run started, an empty ``HOME``, a cleared environment
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only) and
``SIGNOFF_RECORD=1``, because both IHP levels are new. It synthesizes the
three levels of release 4.0 from ``rtl/``, builds ``quad_hs`` and
``top_hs`` to GDS, runs the sign-off command on ``edu_quad_hs``,
``edu_top_hs`` and the sky130 reference, then the project's own scripts on
the top (``make hs-checks``). It took 42 min 46 s. Both IHP levels passed
their whole runs, with ``lock`` judged in the run. Every own script passed
but flat timing.

An earlier clean run at 37f2764 built the same layouts and failed
``edu_top_hs`` on the configuration's own goal of +0.15 ns setup, a target
of release 3.0 that the speed grade replaces by setup met; eb4f851 drops
that goal and changes nothing else that the run reads. The layouts are byte
for byte those of the working build in *Layout of the speed grade, first
runs*.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``quad_hs/final/edu_quad.def``
     - e9c3835210fe
   * - ``top_hs/final/edu_top.def``
     - 2e090d5ae28c
   * - ``quad_hs/final/edu_quad.gds``
     - 8ea1e019d0fd
   * - ``top_hs/final/edu_top.gds``
     - 5a0a6ba34cca

.. image:: pictures/edu_top_hs.png
   :width: 500

Verdicts
========

::

   SIGNOFF PASS edu_quad_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS edu_top_hs: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN  gatesim      12 of 13 items passed
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; not applicable: placement; ...  (--early)
   FLAT TIMING FAIL (5)
   failed: [make hs-checks]

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` instead
of comparing with it, so it is not applicable here. It wrote the rows of
both new levels, committed as they came out. The sky130 reference's
gate-level item stays open on its ``tool:`` row: the check asks the
synthesis-only level for a routed database (sign-off 1.6d), and its twelve
runs on the synthesized netlist, 64,655 cells, pass.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_quad_hs``
     - ``edu_top_hs``
   * - period
     - 7.407 ns
     - 7.407 ns
   * - setup at the slow corner
     - +0.294 ns
     - +0.090 ns
   * - hold, worst corner and mode
     - +0.099 ns
     - +0.054 ns
   * - workload power, typical corner
     - 19.658 mW
     - 101.54 mW, of which the top's own cells 22.91 mW
   * - event rate
     - 1,000 a 1,000 cycles
     - 1,000 (999.5 with random quadrants)
   * - cells after synthesis
     - 15,630
     - 14,865
   * - wire length
     - 1,196,340 um
     - 2,245,550 um

Own scripts
===========

::

   VIEW COMPARE PASS (tolerance 0.1 ns)
   slow_1p08V_125C  18461 sinks  3.460 to 4.440 ns  skew 0.616 ns  mean 4.136 ns
   ok    slow_1p08V_125C: mean arrival 4.136 ns at the top's 6249 own registers, -0.022 ns from 4.158 ns
   CLOCK INSERTION PASS
   corner slow, window 0.300 to 0.630 ns: offsets 0.448 to 0.491 ns   READ OFFSET PASS
   corner fast, window -0.090 to 0.660 ns: offsets 0.186 to 0.200 ns  READ OFFSET PASS
   SCAN SHIFT PASS (both levels)
   X CHECK PASS
   BENCH FOUR-STATE PASS (12 runs)
   EVENT LATENCY 16 events, 16 to 19 cycles to the last bank write
   VDD 0.193 %, VSS 0.152 %   IR SUM PASS
   OUTLINE CHECK PASS (both levels); LEF COMPARE PASS edu_quad, edu_top
   SPARES CHECK PASS: reach 213.0 um (partition), 191.6 um (spine)
   ROUTE OVERFLOW PASS quad_hs: 2 global routes; top_hs: 10 global routes, no overflow
   both levels' netlists proved equal to their RTL

Flat timing fails at two port groups::

   func_slow_1p08V_125C  setup WNS -0.308 ns, TNS -11.312 ns
       -0.308  u_drain.u_stream.main_data[63]$_DFF_PP0_  ->  m_pix_tdata[63]
   func_fast_1p32V_m40C  hold WNS -0.017 ns, TNS -0.019 ns
       -0.017  sync_frame  ->  u_tracker.frame_event$_DFF_PP0_
   func_typ_1p20V_25C    hold WNS -0.009 ns (sync_frame)

The same paths pass at the top's sign-off on the partitions' views. Flat
timing takes the mean arrival over every register of both levels. The
partitions' registers arrive earlier than the top's at the slow corner and
later at the fast one, so the drain outputs, whose hold at the fast corner
is bought with cell delay, read later against the slow corner's reference,
and the sync inputs, which have no padding to spare in their 1.615 ns
budget, read short of hold at the fast corner. The three attempts and why
they stopped are in *Layout of the speed grade, first runs*. This stays
open in the README.

The strict antenna deck (``make antenna-strict``, four threads) ran once on
this GDS, 5a0a6ba34cca, in our own build: ``pass strict antenna deck: no
marker on build/top_hs/final/edu_top.gds``. It has no bad case.

After the run, in the same clone
================================

``make hs-checks-bad`` ended with ``every own sign-off script rejected its
broken inputs``. ``make handoff`` built every view from the 135 MHz
constraints and stopped at its read-back of the top's Liberty views against
flat timing::

   FAIL edu_top_fast: scan_out[0] setup +3.2797 ns on the view, +3.2279 ns flat
   FAIL 8 view slacks off sign-off by more than 0.01 ns or better than flat by more than 0.05 ns

Four chain outputs, at the fast corner in both modes, read 0.052 ns better
on the view than flat, against the bound of 0.05 ns. The hand-off's manifest
and the integration tables of release 4.0 were therefore not made; this is
open in the README. ``make release-table-4.0
RELEASE_3_0_BUILD=<release 3.0's clean build>`` wrote
``doc/release_compare_4.0.rst`` from this build.

Dynamic drop, an SRAM memory test and scan capture were not run, as in
release 3.0.
