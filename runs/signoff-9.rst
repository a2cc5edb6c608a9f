==================================
Sign-off of release 4.1, clean run
==================================

This record is one ``make signoff`` on a fresh clone of commit 1d89843, with
``build/`` a new link to an empty cache folder, the locked copy beside the
clone before the run started, an empty ``HOME``, a cleared environment
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only) and
``SIGNOFF_RECORD=1``, because the top is new. It synthesizes the three
levels from ``rtl/``, builds ``quad_hs`` to GDS, signs it off, writes its
views from sign-off's extraction, builds ``top_hs`` on them, signs it off,
runs the sky130 reference and then the project's own scripts on the top
(``make hs-checks``). It took 47 min 38 s and ended with ``every level and
script ran without a failure``.

Release 4.1 keeps release 4.0's RTL, constraints, limits, outline and
partition layout. Three things changed, each found in *Flat timing against
the top's sign-off*:

- Flat timing counts the port budgets from the reference of the integration
  notes, resolved once a mode and corner on the top with the partitions'
  views and written as an SDC of numbers, instead of resolving it over every
  register of a flat session.
- The partition's timing views are written from sign-off's extraction of
  the partition, so the partition is signed off before them, and the top is
  laid out on them.
- On those views the top keeps the drain outputs' delay cells through
  detailed routing and pads them to 0.05 ns of hold on extracted wires
  instead of 0.10 ns (see Layout below).

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against release 4.0
   * - ``quad_hs/final/edu_quad.def``
     - e9c3835210fe
     - the same
   * - ``quad_hs/final/edu_quad.gds``
     - 8ea1e019d0fd
     - the same
   * - ``top_hs/final/edu_top.def``
     - ac0828084d0d
     - new (2e090d5ae28c)
   * - ``top_hs/final/edu_top.gds``
     - 957500ac89ec
     - new (5a0a6ba34cca)

The top's DEF is the one that the working build made from the same commit.

.. image:: pictures/edu_top_hs_4.1.png
   :width: 500

Verdicts
========

::

   SIGNOFF PASS edu_quad_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS edu_top_hs: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  lock         3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   OPEN  gatesim      12 of 13 items passed
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; open: gatesim; ...
   SIGNOFF PARTIAL edu_top_sky130_hs (not signed off): 4 passed; not applicable: placement; ...  (--early)
   FLAT TIMING PASS
   every level and script ran without a failure

With ``--record`` the ``record`` check writes ``runs/signoff.csv``
instead of comparing with it. It rewrote the top's rows, committed as they
came out, and left the partition's unchanged. The sky130 reference's
gate-level item stays open on its ``tool:`` row (sign-off 1.6d still asks
the synthesis-only level for a routed database), and its twelve runs on
the synthesized netlist pass.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``edu_quad_hs``
     - ``edu_top_hs``
     - ``edu_top_hs``, release 4.0
   * - setup at the slow corner
     - +0.294 ns
     - +0.112 ns (``sync_line``)
     - +0.090 ns
   * - hold, worst corner and mode
     - +0.099 ns
     - +0.042 ns (shift mode, fast corner)
     - +0.054 ns
   * - drain outputs, setup and hold
     -
     - +0.252 ns and +0.056 ns
     - +0.114 ns of setup (hold not among sign-off's listed paths)
   * - workload power, typical corner
     - 19.658 mW
     - 101.64 mW
     - 101.54 mW
   * - mean ``core_clk`` arrival, slow corner
     -
     - 4.141 ns
     - 4.136 ns
   * - cell area
     - 362,985 um2
     - 577,562 um2
     - 580,089 um2

Own scripts
===========

Flat timing, every mode and corner, on the resolved reference::

   func_slow   setup +0.1139  hold +0.1751     shift_slow  setup +2.3598  hold +0.1751
   func_typ    setup +0.6888  hold +0.0990     shift_typ   setup +4.3881  hold +0.0990
   func_fast   setup +1.0070  hold +0.0434     shift_fast  setup +5.5294  hold +0.0421
       0.114  sync_line  ->  u_tracker.line_event$_DFF_PP0_
       0.251  u_drain.u_stream.main_data[40]$_DFF_PP0_  ->  m_pix_tdata[40]
   FLAT TIMING PASS

Flat timing and sign-off agree within 2 ps on the top's worst paths. The
other scripts::

   VIEW COMPARE PASS (tolerance 0.1 ns): views better by at most 0.005 ns, worse by at most 0.005 ns
   slow_1p08V_125C  18461 sinks  3.403 to 4.447 ns  skew 0.685 ns  mean 4.142 ns
   ok    slow_1p08V_125C: mean arrival 4.142 ns at the top's 6249 own registers, -0.016 ns from 4.158 ns
   CLOCK INSERTION PASS
   READ OFFSET PASS at all three corners (0.448 to 0.491 ns slow, 0.280 to 0.304 typ, 0.186 to 0.200 fast)
   SCAN SHIFT PASS (both levels); X CHECK PASS; BENCH FOUR-STATE PASS (12 runs)
   ok    latency 19 cycles at most to the last bank write over 40 isolated events, 20 allowed
   EVENT FIGURES PASS
   VDD 0.203 %, VSS 0.135 %   IR SUM PASS
   OUTLINE CHECK PASS (both levels); LEF COMPARE PASS edu_quad, edu_top
   SPARES CHECK PASS: reach 213.0 um (partition), 193.0 um (spine)
   ROUTE OVERFLOW PASS quad_hs: 2 global routes, 6 readings; top_hs: 5 global routes, 10 readings, no overflow
   both levels' netlists proved equal to their RTL

The skew over every flop and SRAM clock pin rose from 0.616 to 0.685 ns,
against the 0.7 ns bound. The read offsets and the partition are unchanged,
so the rise is the top's tree, which now balances against the partitions'
clock pins as sign-off's extraction gives them: the earliest sink moved from
3.460 to 3.403 ns.

Layout
======

On the new views the first top routed with the drain outputs' delay cells
taken out after detailed routing and put back by the repair on extracted
wires, as in release 4.0. The router then warned that its global routes
were 4 tracks over their adjusted capacity (``tools/README.rst``) although the overflow
reading after that step said zero, and the repair, which put 236 delay
cells back at the east mouth, ended its own incremental route one track
over at gcell 235 156. Keeping the cells, the repair on extracted wires
resized them (setup -0.409 to +0.165 ns on extracted wires), the output
hold step trimmed each output to its margin, and no global route
overflowed. With a margin of 0.10 ns the drain outputs ended at +0.012 ns
of setup in sign-off. Release 4.0 chose 0.10 ns only because its flat
timing read their hold 0.086 ns lower, so the margin is now the top's other
hold margin on extracted wires, 0.05 ns, and sign-off reads +0.056 ns.

After the run, in the same clone
================================

``make antenna-strict`` (four threads, 12 min 50 s) on the new GDS:
``pass strict antenna deck: no marker on build/top_hs/final/edu_top.gds``.

``make handoff`` at commit d0fb62b, which changes no input of the layouts
(the hand-off's release and the committed port table of release 4.0's
sources, which named an earlier synthesis of the top), built every view and
read them back::

   # Twinberry-EDU hand-off views, release 4.1, commit d0fb62b88e57
   ok   edu_top_fast              +2.0723   +2.0718      +0.0546   +0.0557    331  0.0017  0.0022
   ok   edu_top_slow              +0.2521   +0.2522      +0.8057   +0.8058    331  0.0036  0.0042
   every view within 0.01 ns of sign-off at the outputs, and no port better than flat by more than 0.05 ns
   LEF COMPARE PASS edu_quad, edu_top   (against release 2.0's abstracts)

The scan outputs that stopped release 4.0's read-back now read at most
1.7 ps better on the fast view than flat, against 52 ps before. ``make
integration-tables RELEASE_3_0_BUILD=<release 3.0's clean build>`` wrote
the tables of release 4.1 and compared its hand-off with release 3.0's
file by file. ``make release-table-4.1 RELEASE_4_0_BUILD=<release 4.0's
clean build>`` wrote *Release 4.0 and release 4.1*.

``make hs-checks-bad`` ended with ``every own sign-off script rejected its
broken inputs``, the new cases among them::

   FAIL  func_slow_1p08V_125C.drain_late: setup WNS -0.100 ns, TNS -0.822 ns
   FAIL  func_fast_1p32V_m40C.sync_short: hold WNS -0.050 ns, TNS -0.050 ns
   FAIL  func_slow_1p08V_125C.all_registers: the core_clk budgets count from
         u_quad0/u_config.templates[258]$_DFFE_PN0P_/CLK, a register of u_quad0, ...
   FAIL  func_slow_1p08V_125C.all_registers: core_clk mean arrival 3.8496 ns, more than 0.050 ns from the planned 4.158 ns
   pass antenna-strict-bad: markers on the bare wire, none with its diode

On this layout the reference over every register would also fail setup by
0.118 ns and hold by 0.159 ns. ``make handoff-bad`` rejected every broken
input of the hand-off, with the read-back's bounds unchanged, and ``make
integration-tables-bad`` every broken input of the tables, a lag 0.01 ns
off its plan and an unread flat path among them.

Not run: dynamic drop, an SRAM memory test and scan capture, as in release
4.0. Release 4.0 itself was not rebuilt from its commit in this release.
