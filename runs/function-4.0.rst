==================================================
Function of release 4.0's RTL at 7.407 ns
==================================================

Release 4.0 keeps release 3.0's RTL and moves ``core_clk`` from 8.333 to
7.407 ns (*Twinberry-EDU architecture*, section Faster speed grade (release
4.0)). Release 2.2's testbench and model still judge it. The function checks
of release 3.0 (run record *Function of the low-power RTL against release
2.2*) were run again at the head, with every bench run clocked at the
period of ``constraints/edu_top.func.sdc``. The proofs count cycles, not
nanoseconds, so for them the run only shows that rtl/ at the head still
equals release 2.2 where release 3.0 did. The bench runs do see the period, through the register
port's crossings and the ``lines`` run's sync trials (design review, row G3).

Everything ran at commit 1f27b78 on 4 threads, except the x check, which ran
at 16a5846 once its testbench took the SDC's period.

What was run
============

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Command
     - What it checks
     - Result
   * - ``signoff run signoff/edu_top_hs.toml --only design,bench -j 4
       --out build/function-4.0/signoff-bench``
     - the locked testbench in sign-off's simulator at the design's period
     - design 14 of 14, bench 16 of 16
   * - ``make function-proof``
     - release 3.0's changed modules equal to release 2.2's, and
       ``skid_buffer_hold``
     - 9 of 9 PASS
   * - ``make function-proof-bad``
     - the proofs on two broken enables
     - all three cases fail with a trace from reset
   * - ``make function-mutants``
     - 52 hand mutants of the low-power enables on the bench, the misses
       on the proofs
     - 40 caught, 11 proved equal, 1 survivor
   * - ``make function-mutants-bad``
     - the campaign on RTL that fails the bench
     - stops before any mutant
   * - ``make bench-four-state``
     - the twelve bench runs in the four-state simulator with the kit's
       models
     - 12 of 12 pass
   * - ``make bench-four-state-bad``
     - the same runs on release 2.1's RTL (no ``STATUS`` bit 7)
     - 5 of 12 fail, as required
   * - ``make x-check``, ``make x-check-bad``
     - control outputs after reset on release 4.0's routed netlists
     - PASS, and both bad cases fail

The locked bench at 7.407 ns (row G3)
=====================================

Sign-off's design and bench checks on ``edu_top_hs`` pass every item. The
simulator rounds the period to 7.408 ns:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 20 s
           pass run/test=lines,cases=: BENCH PASS
           pass clock/core_clk: period_ns is 7.407; the runs applied 7.408 ns
           pass clock/axil_clk: period_ns is 16.666; the runs applied 5.0, 16.67 ns

The ``lines`` run needs one sync trial after the register write's response.
At this period it has two, trials 14 and 15. The four-state runs print the
same lines, so both simulators leave the same clock phase:

.. code-block:: text

   dwell trial 14: sync_line 84.2 ns after the address handshake and 0.8 ns after the response, DWELL_SHIFT 6 (old 5, new 6)
   dwell trial 15: sync_line 89.9 ns after the address handshake and 6.5 ns after the response, DWELL_SHIFT 5 (old 6, new 5)
   dwell trial 16: sync_line 93.7 ns after the address handshake and -6.3 ns after the response, DWELL_SHIFT 6 (old 5, new 6)

The workload run gives 1,000 events per 1,000 cycles and
``random_quadrants`` 999.5.

Proofs
======

.. code-block:: text

   skid_buffer_8    prove      0 s  PASS
   skid_buffer_19   prove      1 s  PASS
   skid_buffer_68   prove      1 s  PASS
   skid_buffer_73   prove      0 s  PASS
   skid_buffer_128  prove      1 s  PASS
   skid_buffer_hold prove      1 s  PASS
   event_fifo       prove      3 s  PASS
   event_ingress    prove    254 s  PASS
   quad_bank        prove      0 s  PASS
   FUNCTION PROOF PASS: release 3.0 equals release 2.2 at every output of the skid buffer (5 widths),
   event queue, event ingress and bank pipeline, and the skid buffer holds its data while out_valid is low

The broken copies fail as they did for release 3.0. The ingress with the
quadrant match inverted ends UNKNOWN after 42 s, and its bounded run gives a
trace in which ``evt_amp`` differs at step 13. The skid buffer that loads
its main register with no beat fails ``skid_buffer_68`` and
``skid_buffer_hold`` at step 3, with traces at the same step.

Hand mutants
============

The campaign built and ran the twelve runs of ``designs/edu_top_hs.json`` in
Verilator 5.046 as before, with ``+period_ns=7.407`` on each run. With no
mutant on, all twelve pass. The campaign took 90 minutes without a stop,
against 107 at 8.333 ns. The machine carried other jobs, so an ingress
proof took from 3 to 37 minutes, against about 4 alone.

.. list-table:: Verdicts at both periods
   :header-rows: 1

   * - Module
     - Mutants
     - Caught, 8.333 ns
     - Caught, 7.407 ns
     - Proved equal, both
     - Survived, both
   * - ``top_skid_buffer``
     - 14
     - 12
     - 12
     - 1
     - 1
   * - ``top_event_fifo``
     - 4
     - 4
     - 4
     - 0
     - 0
   * - ``top_event_ingress``
     - 17
     - 13
     - 13
     - 4
     - 0
   * - ``quad_bank``
     - 17
     - 11
     - 11
     - 6
     - 0
   * - All
     - 52
     - 40
     - 40
     - 11
     - 1

The same mutants fall in each column. Where the 8.333 ns record names the
runs that catch a mutant, they are the same here, and so are the thin
catches. The align gate stuck at 1, without ``align_ready`` and with
``test_enable`` at 1 each fail three runs, first ``random_quadrants`` at
drain beat 2345. The copy's load without ``track_ready`` still fails one run
of twelve, ``random_quadrants`` at drain beat 3366:

.. code-block:: text

   align_1            caught by the bench    runs failed  3/12  +test=random_quadrants: BENCH FAIL drain beat 2345 (beam 5, tuser 85)
   entry_ready_1      caught by the bench    runs failed  1/12  +test=random_quadrants: BENCH FAIL drain beat 3366 (beam 48, tuser b0)
   skid_main_beat_1   survived the bench     runs failed  0/12    fail skid_buffer_8 step 3 u_output_out_data

This is what we expected. The bench stimulus is counted in cycles, and the
period reaches a run only through the register port's synchronizers, which
no enable mutant touches.

The one survivor is again ``skid_main_beat_1`` (``main_load = main_free``).
The main register then takes ``in_data`` in every free cycle, so
``out_data`` changes while ``out_valid`` is low, which the bench never
reads. It keeps its answer from release 3.0. On this mutant all five skid
proofs fail at step 3 on their invariants and ``skid_buffer_hold`` fails at
step 3 on ``hold``, and ``make function-proof`` runs that property on every
change. No new test was needed.

``make function-mutants-bad`` put the inverted quadrant match into a copy of
rtl/. Every run failed, eleven on the ingress latency assertion
(``top_event_ingress.sv:223``) and ``banks`` on the router's check of remote
updates, so the campaign stopped and made no mutant folder.

Four-state runs and the x check
===============================

``make bench-four-state`` passes all twelve runs in the four-state simulator
(``BENCH FOUR-STATE PASS (12 runs)``) with the latency probe bound in. On release
2.1's RTL, ``make bench-four-state-bad`` fails ``drain``, ``registers``,
``reset_core`` and both ``reset_axil`` runs on the ``STATUS`` read, for
example ``BENCH FAIL read of 008: 0000006d, expected 000000c1 under mask
000000c1``.

The x check's testbench used to clock ``core_clk`` at a fixed 8.333 ns. It
now takes ``+period_ns`` from the same SDC line as the bench runs
(``BENCH_PERIOD_NS`` in ``scripts/checks.mk``) and stops when the period is
missing. It ran on the final netlists of run record *Layout of the speed
grade, first runs* (top DEF 2e090d5ae28c, ``edu_top.v`` c919c159e841,
``edu_quad.v`` 6e082cd4c605), before release 4.0's clean run. The top of
445e9f3, before its scan enable tree was sized, and release 3.0's final
netlists gave the same lines:

.. code-block:: text

   core_clk period: 7.407 ns
   core_clk outputs: 703 samples, 0 unknown
   axil_clk outputs: 313 samples, 0 unknown
   X CHECK PASS

``make x-check-bad`` fails on the netlist with ``s_axil_bvalid``'s flop
unreset (313 of 313 ``axil_clk`` samples unknown) and on a run without a
period (``X CHECK FAIL: no +period_ns``).

What was not run
================

- Sign-off's own mutants, coverage and gate-level runs, which belong to
  release 4.0's clean run.
- The event rate and latency figures (``make event-figures``) and every
  layout check.
- Scan mode, gate timing and four states in the proofs, as in release 3.0.
  The bench runs have no delays, so a path that misses 7.407 ns is left to
  sign-off's timing.
- The ``lines`` run's margin over other clock phases. We ran it at the phase
  that the bench's own traffic leaves, and a change in the register port
  could move it.
- The x check on the netlists of release 4.0's clean run, where it must run
  again.
