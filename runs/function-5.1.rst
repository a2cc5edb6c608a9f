===========================================
Function of release 5.1's repairs of the top
===========================================

Release 5.1 mends four faults of release 5.0's top: closed lines lost
when more than one of a half waited, a new line blocked for good by a
``sync_line`` in the cycle its half's drain finished, stamps of a frame
with no line counted into the frame before, and a register-port reset
that could move a request's fields under the core's copy (*Twinberry-EDU
design review*, rows K1 to K4). Each fault first got a check that fails on
release 5.0's RTL, then the RTL was mended and the check run again. The
locked testbench, model and cases take the new runs as a third patched
copy (``make eco3-src``), as ECO 1 and ECO 2 did.

The bench patch adds to two of the twelve runs, since the design file
already lists the twelve that sign-off allows. ``drain`` gains the three
pulses at the end of a drain (K2), the burst of eight lines and the ten
lines behind a held stream (K1). ``lines`` gains the frame without a line
(K3). Each check prints its figures, and a miss ends the run with ``BENCH
FAIL``. The register-port reset (K4) cannot show in two-state simulation,
which clears every bit in one instant, so its check is ``make
reset-crossings``. It reads the RTL through synthesis's front end and, for
every source bit of a qualified crossing in the configuration, names each
reset that clears or sets it asynchronously while a register copying it in
the other clock domain runs on.

Before and after
================

The RTL before is release 5.0's (512d160), with the ECO 3 bench. The RTL
after is commit 1a7bb83, with the ECO 3 model patch (a frame at every
``sync_frame``) and its regenerated cases. The finding below added one more
change, at 7b0a41d.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release 5.0
     - Release 5.1
   * - K1, eight ``sync_line`` pulses 150 cycles apart, DWELL_SHIFT 5
     - 5 lines, halves 0 1 0 0 1, ``OVERRUNS`` 6, ``LINES_DRAINED`` 5
     - 8 lines, halves 0 1 0 1 0 1 0 1, ``OVERRUNS`` 6, ``LINES_DRAINED`` 8
   * - K1, ten lines 4,096 cycles apart, stream held 20,000 cycles
     - 7 lines, halves 0 1 0 0 1 0 1, ``OVERRUNS`` 5
     - 10 lines on alternating halves, ``OVERRUNS`` 8, ``LINES_DRAINED`` 10
   * - K2, new line's pulse one cycle after the last beat (E+1)
     - 2,000 of 2,000 events dropped, the line drains empty
     - none dropped, 2,000 counted, ``OVERRUNS`` 1
   * - K2, pulse in the cycle of the last beat (E) and at E+2
     - none dropped (``OVERRUNS`` 1 at E, 0 at E+2)
     - the same
   * - K3, 16 events stamped in the last cycles of a frame with no line
     - ``EVENTS_DROPPED`` 0, all 16 counted into the earlier frame's line
       (beam 9, pixel 5)
     - ``EVENTS_DROPPED`` 16, the earlier line holds none
   * - K4, ``make reset-crossings``
     - FAIL: 43 of 75 bits (``request_write``, ``request_address[11:2]``,
       ``request_data[31:0]``) cleared by ``axil_rst_n``
     - PASS: 75 bits, none moved by a reset that lets its readers run on

The stall case's 8 overruns on release 5.1 are worked out from the drain
times: every line from the third reopens a half whose earlier line still
waits. Release 5.0 counted 5 because the lost lines never came to drain.

The locked ``lines`` run failed on the mended RTL until the model changed
with it: its stimulus has a ``sync_frame`` alone between two frames, the
locked model kept the last line of the earlier frame open until its counter,
and the mended tracker closes it at the next ``sync_frame`` as two frames
back ("line drain started at cycle 16913, before its close at 17156"). The
ECO 3 model starts a frame at every ``sync_frame``, and the regenerated
cases differ from ECO 2's in that one close (cycle 17156 to 16900). With it
every run passes. The interface now states the rule (section Sync inputs).

The run times of the twelve runs in sign-off's simulator grew from 26.6 to
31.2 s in all, inside the 40 s of the design file. ``drain`` went from 2.5
to 5.4 s and ``lines`` from 7.2 to 8.6 s (medians of three rounds on a
loaded machine; one pass reached 36.7 s).

A late finding: the acknowledge of a withdrawn request
=====================================================

CI's sky130 reference steps ran the ECO 3 testbench at the sky130 period
(``core_clk`` 11.764 ns) on the mended RTL of 2e95453, and the
``reset_axil`` run with a 5 ns ``axil_clk`` failed on the synthesized
netlist from all four starts, and then on the RTL too:

.. code-block:: text

   FAIL  gatesim      11 of 13 items passed, 419 s
           fail synth/test=reset_axil,axil_period_ns=5,cases=: fails from seed1, seed2, seed3, ones:
           BENCH FAIL read of 000: 04040404, expected 45445531 under mask ffffffff
   FAIL  bench        15 of 16 items passed, 53 s        (RTL, the same line)

The core had copied a table read of 0x404 as the register-port reset came
in, and with the fields now kept it made that read, which waits for the
partition's data. The port, out of reset, raised its next request, the ID
read of 0x000, before the table read ended, and the core's last state
acknowledged whatever request it saw then. The port took the table word as
the ID, and the ID read was never made. On release 5.0 the reset cleared
the fields under the copy, so the core made a short read of 0x000 instead,
which ended before the next request and returned the right word by chance.
At the IHP period the port's next request comes too late to meet the old
access, so the IHP runs passed.

This is the cause of row K4 at a second place: an access that never looks
at its request again. The register file now notes a request that falls
while its access runs and ends such an access without an acknowledge, in
IDLE, where it takes the next request with its own fields (commit 7b0a41d).
Both benches then pass every run: 16 of 16 items at 7.407 ns and at 11.764
ns. The sky130 period makes the runs take 48 s in all on the loaded machine,
over the 40 s that sign-off asks for, which it reports as a note.

Coverage and the bank's exclusion
=================================

The configurations left out the text ``end else if (update_valid) begin``
in ``quad_bank``, meant for the starve counter's arm that only the sweep
could reach. The same text is the arbiter's branch that issues every bank
update, so a change that stopped updates would have passed coverage. The
coverage report drops comments from its lines, so the starve counter's
branch now carries a block label, ``drain_waiting``, and every
configuration names that text, which occurs once in the module. The
exclusion now leaves out 2 of the bank's points instead of 4. The arbiter's
branch is reached at both levels, so no arm is left unreached.

CI's function steps at 3763b30, whose RTL is the release's (``signoff run
CONFIG --only lock,design,bench,mutants,coverage -j 4`` on both dense
configurations):

.. code-block:: text

   edu_top_dense   coverage  exclude/quad_bank/end_else_if_(update_valid)_begin_:_drain_waiting: this exclusion matches 2 points
                             lines: 100 % (at least 90), 893 of 893 covered
                             branches: 100 % (at least 90), 405 of 405 covered
                   mutants   all: 96.667 % (at least 85), 29 of 30 caught
                             control: 80 % (at least 70), 16 of 20 caught
   edu_quad_dense  coverage  lines: 100 %, 433 of 433; branches: 100 %, 186 of 186 (the exclusion matches 2 points)
                   mutants   all: 29 of 30 caught; control: 18 of 20 caught

The survivors lie in code that release 5.1 does not change. At the top: the
remote input's ready without reset (``quad_buffer``), the drain's
``bank_pending`` test stuck at 1, ``cfg_read_q`` inverted, the scorer's
``score_valid`` inverted in its accept and the ingress's ``align_valid``
stuck at 1 in its ready. At the partition: the scorer's ``score_valid``
inverted in its accept and never reset, and ``drain_req`` stuck at 1 in the
starve counter's clear. No better test was written for them in this
release, and they stay listed as misses.

What was run, and what was not
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - What it checks
     - Result
   * - ``signoff run signoff/edu_top_dense.toml --only lock,design,bench
       -j 4`` on release 5.0's RTL with the ECO 3 bench
     - the new checks against the faults
     - bench 14 of 16: ``drain`` and ``lines`` fail with the figures above
   * - the same on release 5.1's RTL
     - the mends
     - bench 16 of 16
   * - the top's function checks (above) and the partition's whole run
     - bench, coverage, mutants, gate-level runs, equivalence
     - every item passes
   * - ``make eco3-src``, ``make eco3-src-bad``, ``make eco2-src-bad``
     - the ECO 3 copy, its cases against ``eco/eco3/cases.patch``, and both
       copies stopping on a patch that does not apply
     - pass, and both bad cases stop
   * - ``make reset-crossings``, ``make reset-crossings-bad``
     - the resets under the qualified crossings
     - PASS on release 5.1, FAIL on release 5.0's slave as required
   * - ``make bench-four-state`` (the twelve runs in the four-state
       simulator)
     - the same runs with unknown values
     - ``drain`` and ``lines`` give the same lines as in Verilator on both
       RTLs

Not run: a count of 65,535 waiting lines (the queue's bound is shown by an
RTL assertion that fired in a deliberate over-bound simulation, not by a
bench run), and a four-state or gate-level run of the register-port reset
at a ``core_clk`` edge, which the reset-crossing check stands in for.
