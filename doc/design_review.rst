============================
Twinberry-EDU design review
============================

Each row is a fault of the plan, shown by a concrete case worked through it,
and the fix now in *Twinberry-EDU specification* and *Twinberry-EDU
interface*. Rows R1 to R10 come from the review of the first plan, and rows
S1 to S5 from the second review of the fixed plan. Row T1 is a fault that the
testbench found in the built RTL after it was frozen, rows K1 to K4 are
faults of release 5.0's top found after its release and fixed in release
5.1, and rows C1 to C3 are
faults of the layout and its views found while closing both levels. Rows E1
to E5 come from the review of the ECO 1 request (the ``STATUS`` error flag,
made on the routed release-1.0 top), rows D1 to D4 from the review of
the compact derivative (release 2.0, partitions at 65% utilization at the
start of placement), rows P1 to P5 from the review of the ECO-ready
base (release 2.1, spare cells for a later fix in metal alone), rows M1
to M6 from the review of metal-only ECO 2 (release 2.2, ``STATUS`` bit 7
made on the routed 2.1 top with its spares), and rows L1 to L5 from the
review of the low-power spin (release 3.0, the function of release 2.2 on
the compact outline at 100 mW or less on the workload run), and rows G1 to
G4 from the review of the faster speed grade (release 4.0, release 3.0 at a
``core_clk`` period of 7.407 ns), and rows F1 and F2 from the review of
release 4.0's flat timing and hand-off (release 4.1). Rows B1 to B3 come
from the review of a single-port derivative, which they stopped, and rows
A1 to A3 from the review of the area recovery (release 5.0, release 4.1 on
a die of at most 6.3 mm2). A high
fault gives wrong
counts, a hang or a silicon failure in normal use. A medium one does so in a
corner case or costs a margin that the plan relied on.

Bench runs are named as in *Top-level testbench*, and run records by their
title. A row stays open until its test or run exists and passes. Every
bench run passes in plain Verilator, in the four-state simulator and under
the sign-off command's bench check. Rows R9, R10, S3 and S4 rest on the
routed runs and the sign-off command's checks of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A frame with an odd line count ends on a line in half 0. The next
       ``sync_frame`` cleared the line number, so the new frame's first line
       opened half 0 again while the old line was open or draining. Counts
       of two lines mixed and the drain cleared live words.
     - high
     - The half toggles at every ``sync_line`` and ``sync_frame`` never
       clears it. Each line closes on its own counter.
     - ``lines`` (three-line frames back to back, ``sync_frame`` while
       one line is open and another drains)
     - passes in the bench (plain Verilator)
   * - R2
     - At DWELL_SHIFT 4 a line lasts 2,048 cycles, less than its close delay
       plus 2,048 drain beats, so back-to-back lines overran with
       ``m_pix_tready`` held high.
     - high
     - DWELL_SHIFT is limited to 5 to 12. The shortest line leaves about
       3,830 cycles for 2,048 beats.
     - ``drain`` (back-to-back lines at DWELL_SHIFT 5 with no overrun,
       and a throttled stream that forces a counted overrun)
     - passes in the bench (plain Verilator)
   * - R3
     - With event FIFOs 4 deep, an event from a line's last cycle waited
       behind 4 events and reached a remote bank after the 24-cycle close
       delay, so updates were dropped as late on every line at rated load.
       Random quadrants also stalled the stream in 2% of cycles.
     - high
     - FIFOs are 8 deep. The close delay is derived from the worst path
       (see S2). The rate is stated for rotating and random quadrants, and
       P = 2 is excluded.
     - ``workload`` (1000.0 events per 1,000 cycles with quadrants in
       rotation), ``random_quadrants`` (999.5, and every event stamped in a
       line's last pixel counted in)
     - passes in the bench (plain Verilator)
   * - R4
     - Updates X, Y, X on one word. The third read is sampled on the edge of
       the first write and returns undefined data, and a forward of the
       newest write (Y) alone misses it. X, idle, X fails the same way.
     - medium
     - The forward keeps the words of the last two writes, compares both
       addresses (the newer wins) and selects the whole word before the add.
     - ``banks`` (X X X, X Y X, X idle X and two pixels of one word in
       every bank, idle and against a drain), and the bank's RTL
       assertions on the written word, which run in every bench run
     - passes in the bench (plain Verilator)
   * - R5
     - With L = 2, subtracting L at ``sync_line`` from a time base that
       already lagged by L moved pixel boundaries two cycles early. An event
       in the last cycle of pixel 127 became pixel 128 and was dropped.
     - medium
     - ``sync_frame`` loads the time base with L, so it equals pin time.
       The line start was corrected again in S1.
     - ``lines`` (first and last cycle of pixels 0 and 127 at
       DWELL_SHIFT 5 and 12, with a line start that is not 0)
     - passes in the bench (plain Verilator)
   * - R6
     - With only the core in reset, the register port raised ARREADY and
       then waited for an acknowledge that the reset held low, forever if
       ``core_clk`` stopped. A core reset during the acknowledge's crossing
       gave an OKAY read of cleared data.
     - high
     - The slave sees the core reset, holds its ready outputs low, ends an
       access in flight with SLVERR and starts no request until the
       acknowledge is low.
     - ``reset_core`` (a core reset started in each of 64 core cycles
       around a read and a write, and the read that waits through a
       reset)
     - passes in the bench (plain Verilator)
   * - R7
     - A core reset alone in mid-traffic cleared the templates and weight
       tables. After the sweep the stream reopened, every score tied and
       every line was written wrong with no counter moving.
     - medium
     - ``CONTROL.enable`` resets to 0 and gates ``s_evt_tready``.
       ``STATUS.core_reset`` is sticky.
     - ``reset_core`` (an event held at the port through the sweep with
       ``CONTROL.enable`` set, then traffic after reloading)
     - passes in the bench (plain Verilator)
   * - R8
     - Hits in quadrant 0 at (1,1), quadrant 1 at (1,4) and quadrant 2 at
       (4,1) feed bank 3 of quadrant 0 an update every cycle. With strict
       update priority the drain got no slot and the whole line overran.
     - medium
     - While the drain has work each bank gives it at least one slot in
       four, and updates back-pressure.
     - ``drain`` (the corner pattern while a line drains at
       DWELL_SHIFT 5)
     - passes in the bench (plain Verilator)
   * - R9
     - One clock leaf for an SRAM's two clock pins and its 32 read-data
       flops is 34 loads against the kit's fanout limit of 8. Split leaves
       add skew that the read-path budget did not carry.
     - medium
     - Five sibling leaves of one parent buffer, 8 loads or fewer each, and
       0.1 ns of leaf skew in the read-path budget.
     - second partition route run (four leaves of 8 read-data flops and
       one for the SRAM's two clock pins under one parent, for each SRAM)
       and its check ``make quad-leaf-skew``
     - passes: flops within 0.005 ns of their SRAM and 0.020 ns of read-path
       leaf skew at the slow corner, on sign-off's extraction; sign-off
       timing, clocks and electrical pass. The first run's 0.12 ns held the
       shared tree's derate, which the timer gives back; its leaf skew was
       0.050 ns
   * - R10
     - The 130 event nets cross the 40 um west channel, which has about
       166 horizontal tracks. The kit's usual derating left 111, so global
       routing overflowed.
     - medium
     - No capacity derating over both channels, which hold only port
       buffers, and no adjusted region over them at all (row C1). The track
       budget is stated in the floorplan.
     - trial placement run (channel layout of 37.8 um, 130 mouth pins
       alternating on Metal3 and Metal5). The overflow maps are read in
       *First routed top, edu_top* and *Second routed top, edu_top*.
     - channels clear; the top's route stage stops on any overflow, and
       the clean sign-off run routed with none
   * - S1
     - After the R5 fix the tracker recorded the time base at
       ``sync_line`` as the start, but the pulse reaches it L cycles after
       the pins. With L = 3 every pixel boundary sat 3 cycles late and
       events in a line's first 3 cycles were dropped.
     - medium
     - The line start is the time base minus L, the pulse's pin time.
     - ``lines`` (events on the first cycle of pixel 0 with a line start
       that is not 0)
     - passes in the bench (plain Verilator)
   * - S2
     - Hits rotating over (2,3), (1,4) and (4,3) send bank 3 of quadrant 0
       four updates every three events. While a line drains that takes
       5.3 cycles, so 8 queued events wait 43 cycles, and an event from the
       line's last cycle needs about 76 cycles to its bank. A close delay of
       64 dropped it.
     - high
     - ``CLOSE_DELAY`` is 256.
     - ``drain`` (the worst bank contention up to a line's end while a
       line drains, with ``UPDATES_LATE`` at 0)
     - passes in the bench (plain Verilator)
   * - S3
     - The core reset reached the AXI4-Lite logic asynchronously, so the
       slave's ready outputs and state machine could change between
       ``axil_clk`` edges or go metastable when the reset ended.
     - high
     - The core reset passes two ordinary ``axil_clk`` flops, and the
       minimum reset length includes them.
     - ``reset_core`` and ``reset_both`` (both resets alone and together
       at minimum length, in every order). The crossing check of the top
       comes with its sign-off run.
     - passes in the bench and in the top's crossing check
   * - S4
     - Port budgets were counted from the block's own mean clock arrival,
       about 4.0 ns, while the neighbours are built to 5.1 ns. The event
       input had 1.1 ns less setup time than the constraints showed, and no
       output was checked for hold against the later capture.
     - high
     - The constraints add 5.1 ns less the block's mean arrival to every
       input's maximum delay and set minus that difference as every
       output's minimum delay.
     - the top's functional constraints, which add the neighbour insertion
       difference to every input and output, and timing of the routed top
       at the slow corner with its measured mean arrival
     - passes: sign-off slack of the routed top at every corner (mean
       arrival 4.07 ns at the slow corner), and the flat run through both
       levels (+0.023 ns setup, +0.007 ns hold)
   * - S5
     - Back-to-back single-line frames all start their line at 0. An event
       from the last cycle of one frame that reached the tracker after the
       next ``sync_frame`` matched the new line and was counted there.
     - high
     - The frame rule: an event whose timestamp is greater than the current
       time base belongs to the previous frame.
     - ``lines`` (back-to-back single-line frames)
     - passes in the bench (plain Verilator)
   * - T1
     - A core reset, then three ``sync_line`` pulses within the 512-cycle
       sweep. The third reopens the first line's half, so that line closes
       at once as an overrun and the tracker starts its drain. Each
       partition ignored ``drn_start`` until its own sweep had finished, so
       no partition drained the line, the tracker waited for ``drn_done``
       forever, and no line drained again until the next core reset. A
       line closed during the sweep by the frame rule did the same.
     - medium
     - The partition holds a ``drn_start`` and its ``drn_half`` that arrive
       during its sweep and starts that drain when the sweep has finished
       (RTL commit eece16e). Normal scanning cannot reach the case, since a
       line lasts at least 4,352 cycles from its pulse to its close. The
       frame rule's close takes the same start.
     - ``collisions`` (the last two core resets of its stimulus, the first
       with the three pulses inside the sweep and the second with a line
       closed there by the frame rule as two frames back: each closed line
       must start to drain after the sweep and within 128 cycles of its
       close, and its beats and those of the two lines after it are checked
       against the model). The same stimulus fails on the RTL before the
       fix ("line closing at 26576 had not started to drain 128 cycles
       later"), and so does the frame rule's part run without the other
       (at its close in cycle 28856).
     - passes in the bench (plain Verilator and the four-state
       simulator) and under the sign-off command's bench, coverage and
       mutants checks of both levels
   * - K1
     - Eight ``sync_line`` pulses 150 cycles apart at DWELL_SHIFT 5, or ten
       lines 4,096 cycles apart behind a stream held for 20,000 cycles. A
       line closed while an earlier closed line of its half still waited,
       and the tracker's one pending bit per half merged the two closes.
       Five of eight lines drained (halves 0, 1, 0, 0, 1), and seven of ten,
       so a consumer that counts lines put every later line in the wrong
       row.
     - high
     - Closed lines wait in a queue of four runs, each the half of its first
       line and a count of up to 65,535 lines that alternate from there. A
       new run starts only where two closes in a row share a half, which
       needs a line with a smaller ``dwell_shift`` closing before the line
       started ahead of it (*Twinberry-EDU specification*, section Tracker).
     - ``drain`` (the burst of eight lines and the ten lines behind the
       held stream: every line drains, in close order, with its half and
       the counters checked)
     - passes under the sign-off command's bench, coverage and mutants
       checks of both levels, and fails on release 5.0's RTL (run record
       *Function of release 5.1's repairs of the top*)
   * - K2
     - ``sync_line`` in the cycle after its half's drain sent the last beat.
       The overrun term still saw the drain, and the opening slot loaded
       its block from it with priority over that cycle's release, so the
       new line stayed blocked until it closed and all of its events, about
       2,000, were dropped.
     - high
     - The opening blocks a line only while the old line of its half is
       open, or a closed line of the half still waits or drains after that
       cycle. The overrun is still counted at this edge.
     - ``drain`` (pulses in the cycle of the last beat and one and two
       cycles after it, each with 2,000 events in the new line)
     - passes under the sign-off command's bench, coverage and mutants
       checks of both levels, and fails on release 5.0's RTL (run record
       *Function of release 5.1's repairs of the top*)
   * - K3
     - ``sync_frame`` with ``sync_line`` (frame A, one line at DWELL_SHIFT
       9), ``sync_frame`` alone 20,000 cycles later (frame B) and again
       3,000 cycles after that (frame C). A frame advanced only after a
       line, so frame B took no parity of its own, and 16 events stamped in
       B's last cycles and seen after C were counted into A's line at pixel
       5.
     - medium
     - Every ``sync_frame`` starts a frame. Stamps of a frame with no line
       are dropped and counted, and the line two frames back closes at the
       second ``sync_frame`` after its own (*Twinberry-EDU interface*,
       section Sync inputs).
     - ``lines`` (the frame without a line, with 16 such events); the ECO 3
       model starts a frame at every ``sync_frame``
     - passes under the sign-off command's bench, coverage and mutants
       checks of both levels, and fails on release 5.0's RTL (run record
       *Function of release 5.1's repairs of the top*)
   * - K4
     - ``axil_rst_n`` falls near the ``core_clk`` edge at which the register
       file copies a write of 0x404. The reset cleared the request's write
       bit, address and data while the core, which still sees the request
       for up to two edges, copied them, so the table word could land in
       ``CONTROL``, ``STATUS`` or a counter. Two-state simulation clears
       every bit in one instant and cannot show it.
     - high
     - The request's write bit, address and data have no reset and load
       only at the edge that raises the request, so a register-port reset
       clears the request alone. The crossing's written reason says so.
       The same cause, an access that never looks at its request again,
       let a table read copied as the reset came in finish after the port's
       next request was up and answer it with the table word. The core now
       gives an access whose request fell while it ran no acknowledge.
     - ``make reset-crossings`` (every source bit of a qualified crossing
       against the resets that can clear it while its reader runs) and
       ``make reset-crossings-bad`` (release 5.0's slave); ``reset_axil``
       at a 5 ns ``axil_clk`` on the sky130 reference's period (its read
       of 0x000 after the reset)
     - passes on release 5.1's RTL, 75 bits, and fails on release 5.0's
       slave, 43 of 75 bits cleared by ``axil_rst_n``; ``reset_axil``
       failed on the fields' mend alone (read of 000 returned 04040404)
       and passes with the acknowledge mend (run record *Function of
       release 5.1's repairs of the top*)
   * - C1
     - A global-routing region at an adjustment of 0 over each channel
       still took about 4 tracks a layer from its first and last gcell
       column. At the west mouth those gcells hold about 26 pins each, so
       5 tracks stayed over and the route stage allowed 8.
     - medium
     - No adjusted region over the channels, and the route stage allows no
       overflow. With the partition of RTL commit eece16e, repair then left
       one vertical track over in two of the spine's densest gcells, so the
       spine takes 0.55 on Metal2 instead of 0.65.
     - the top's route stage (overflow 0 after global route, after repair
       and after antenna repair, else it stops); *Second routed top,
       edu_top*; *Sign-off from a clean checkout*
     - no overflow; detailed routing and sign-off DRC clean
   * - C2
     - The partition's timing views were extracted at nominal RC for every
       corner, while sign-off scales capacitance to 1.12 at the slow corner
       and 0.88 at the fast one. The slow view's clock-to-output arcs were
       up to 0.16 ns shorter than flat timing, so the top was timed
       optimistically on every path out of a partition.
     - medium
     - Each view is written from parasitics scaled to its corner, one
       corner a session, from an SDC without driving cells.
     - own ``view-compare`` (fails where a view reads over 0.1 ns better
       than flat); *Partition views against flat timing*
     - views within 0.06 ns of flat at both corners
   * - C3
     - Hold repair on estimated wires padded the drain outputs unevenly,
       up to one delay cell more than the output needed, so the output
       shortest of setup had 0.3 ns of hold to spare while the flat setup
       margin on the stream was a few tens of picoseconds. The flat check
       also read a later Liberty release than the layout and sign-off.
     - medium
     - After detailed routing the drain outputs lose their hold cells and
       are padded again on extracted wires, each to a hold margin of
       0.18 ns. Flat timing reads the layout's Liberty release.
     - sign-off slack of the top; own ``flat-timing``; *Second routed top,
       edu_top*; *Sign-off from a clean checkout*
     - drain stream setup +0.381 ns at sign-off (the top's worst path,
       ``m_pix_tdata[18]``); flat through both levels +0.233 ns of setup and
       +0.100 ns of hold
   * - E1
     - A new bench run for each case of the change makes 13 runs, and the
       sign-off design check allows twelve, so the ECO level would fail its
       design and bench checks in CI.
     - high
     - The new cases go into existing runs: ``registers`` (a clear meeting
       an error count, bit 0 against bit 6, a counter clear meeting a
       count, each of the four counters setting the flag), ``reset_core``
       (cleared by the core reset) and ``reset_axil`` (kept through a
       register-port reset). Each fails on the release RTL.
     - the ECO level's design and bench checks with twelve runs; *ECO 1 on
       the routed top*
     - design 14 of 14 and bench 16 of 16 items at ``edu_top_eco1``
   * - E2
     - ``banks``, ``drain`` and ``lines`` end with counts of dropped,
       saturated or overrun updates and read ``STATUS`` as 0x00000001, and
       the patched RTL answers 0x00000041. Regenerating the committed
       cases would break the release level, which reads the same files.
       Running the patched RTL on the committed cases showed two more such
       runs, ``registers`` (0x40 where 0 was expected) and ``reset_core``.
     - high
     - The model and case generator change and the regenerated cases are
       patches in ``eco/`` that make applies to a copy, and the ECO
       level's bench reads the copy's cases (``+cases=``). The committed
       cases stay as released.
     - both levels' bench checks in one ``make signoff``
     - ``edu_top`` and ``edu_top_eco1`` both pass bench (16 of 16)
   * - E3
     - The register file sits beside the AXI4-Lite slave, whose
       ``axil_clk`` flops form chain 8, so the nearest chain can be a
       two-clock chain. A flop added to chain 7 also disagrees with the
       release's chain report, which the scan-shift script reads, and one
       after a partition's ``scan_out`` breaks the chain-end rule.
     - high
     - The ECO script puts the flop in a ``core_clk`` chain's top segment
       ahead of its partition (chain 7, between two ``EVENTS_DROPPED``
       counter flops, 151 flops before ``u_quad3`` chain 1) and writes
       its own chain report, which the scan-shift script reads for the ECO
       level.
     - own ``scan-shift`` on the ECO level (``make eco-checks``), and its
       bad case on the release's report
     - every chain shifts, chain 7 one flop longer (2,238 flops)
   * - E4
     - The sky130 row ``edu_top_sky130:gatesim:final/*`` does not cover a
       new level ``edu_top_sky130_eco1``, and that level needs locked
       limits of its own name. (The request's locked row ``*`` was found to
       admit every key, so that part did not hold.)
     - high
     - Locked limits for ``edu_top_eco1`` and ``edu_top_sky130_eco1``, and
       the sky130 row entered under the new name with a reason that starts
       with ``tool:``. Retried with sign-off 1.6d, the gate-level check
       still asks the synthesis-only level for a final netlist.
     - ``signoff lock``; the sky130 ECO level's runs
     - lock passes; ``edu_top_sky130_eco1`` open only on its listed row,
       twelve runs passing on its synthesized netlist
   * - E5
     - CI ran ``--early`` and the sky130 size and gate-level steps only on
       the three released levels, so a constraint that matches nothing or
       an unconstrained endpoint in the patched netlist would first show
       in ``make signoff``.
     - medium
     - CI adds the ECO level's lock, design, bench, mutants and coverage,
       ``--early`` on the patched top's synthesized netlist, and the
       synthesis, early, size and gate-level steps of the sky130 ECO level.
     - ``make ci``
     - 22 of 22 steps pass on a fresh clone in 10 min 18 s
   * - D1
     - The derivative's plan kept every target of the requirements, and
       the requirements start the partitions at 53%. At 53% the partition
       core is about 1,732,000 um2, 20% above the die-area goal of
       1,440,000 um2, and the outline check in CI held the placed partition
       to 53%.
     - high
     - 65% at the start of placement is named as the derivative's one
       deliberate departure. The outline check takes each level's own
       target, 53% for the released levels and 65% for the compact ones.
     - the outline check in CI on the compact partition's placement and
       its failing case held to 53% (``make ci-layout-compact``), and the
       outline check in ``make compact-checks`` on both compact levels
     - ``make ci-layout-compact`` passes at 66.5% after placement (65.0%
       at the floorplan) and rejects the same placement held to 53%. In the
       clean ``make signoff`` at fb68a1e the outline check passed on both
       compact levels (*Sign-off of release 2.0, clean run*)
   * - D2
     - The size reduction was quoted without margins by axis, so the
       partition die could not be checked against its goal. Against the
       plan's first estimate of the release die (3,170 x 2,440 um) the die
       shrank only 10%.
     - low
     - The plan gives the release's built die (3,302.40 x 2,540.16 um),
       the margins by axis (4.80 um in x and 7.56 um in y) and the room
       that each goal leaves.
     - the sign-off goals of ``edu_quad_compact`` and ``edu_top_compact``
       (die area at most 1,440,000 and 7,100,000 um2)
     - both pass. ``edu_quad_compact`` has a die of 1,254.72 x 1,137.78 um,
       1,427,595 um2, and ``edu_top_compact`` one of 3,017.28 x 2,320.92 um,
       7,002,865 um2 (SIGNOFF PASS at both levels)
   * - D3
     - The spine's 43% utilization did not follow from the plan's instance
       estimates, which give about 20% at 18.5 um2 an instance.
     - low
     - The spine is sized from the release top's cells with scan twins
       (486,286 um2) at 43%, and the partition's outline is solved with
       that spine.
     - the compact top's floorplan report (own cells, and the spine's width
       for the aspect and for the cells)
     - the patched top has 487,293 um2 of own cells. The spine is
       503.04 um, wider than the 489.87 um that 43% needs, because the
       partition's core is rounded up to whole rows, so it is at 41.9%
       (39.5% in release 1.1)
   * - D4
     - The event channel's track count was that of a 40 um channel. At
       37.80 um it has about 157 tracks, and the 130 event nets take 83%.
     - low
     - The plan restates the count. The router's capacity in the channels
       is not derated, no adjusted region covers them, and global routing
       is checked there first.
     - the compact top's route stage, which stops on any global-route
       overflow after global routing, after repair and after antenna
       repair
     - overflow 0 at all three, and no detailed-router violation. At the
       built pitch of 0.42 um the channel has 90 tracks on each of Metal3
       and Metal5, so the event nets take 72% (the 157 tracks counted the
       plan's 0.48 um pitch). The tightest global-routing area lies across
       the channel's upper edge at the west mouth, at 119% of what detailed
       routing can fill
   * - P1
     - The plan gave each cluster one ``tielo`` for all 34 spare inputs, over
       the kit's fanout limit of 8, which the sign-off electrical check
       applies to every net. That made 19 such nets in the partition and 30
       in the top, and a repair pass would have buffered them and broken the
       spares check.
     - high
     - A tie drives at most 8 inputs (``SPARE_TIE_FANOUT``), so a cluster has
       five ``tielo`` and one ``tiehi``. Ties are FIXED and ``dont_touch``,
       and the spares check holds every tie net to 1 to 8 loads of its own
       cluster.
     - the fanout items of the sign-off electrical check on
       ``edu_quad_compact`` and ``edu_top_compact``; own spares check
       (``make spares-check-compact``) and its case of a tie net with 9
       loads (``make spares-check-compact-bad``)
     - fanout passes on both levels in every mode and corner (worst 8 of
       8), and the spares check passes on the final DEFs (a900764293b8,
       00d660234101): the partition's 114 and the top's 186 tie nets have
       7 or 8 loads on a low net and 2 on a high one. It rejects a tie net
       given 9 loads. The top's first whole run failed electrical on slew
       alone, 1.005 ns on a constant net of the design, no spare's, and
       passes it after the fix (*Routed levels of release 2.1*). In
       *Sign-off of release 2.1, clean run* electrical passes on both
       levels (19 of 19 items each)
   * - P2
     - ``dont_touch`` does not stop the detailed placer, and the spare flops
       had no protection at all. In release 2.0 about 17,000 um2 of tree and
       repair buffers went into the placed partition, so a check that every
       spare keeps its master and place could not pass.
     - high
     - Each cluster goes onto legal sites as FIXED when it is inserted, and
       the spare flops get ``dont_touch`` once the tree is built. The spares
       check compares every spare's master and place in the final DEF with
       the placement DEF.
     - own spares check on the final DEF of both compact levels, and its
       cases of a spare moved by one site and a spare resized
     - the spares check passes on the final DEFs of both levels
       (a900764293b8, 00d660234101): 498 spares in the partition and 806
       in the top, all FIXED, each with the master and place of the
       placement DEF. The moved and the resized ``spare_b00_a21oi_0``
       (``spare_axil_a21oi_0`` in the top) each fail
   * - P3
     - Every spare flop was on ``core_clk``, so a one-bit fix in the
       AXI4-Lite slave would have been an unsynchronized crossing, or would
       have needed a new ``axil_clk`` leaf and a restitched chain.
     - medium
     - The two flops of the top's ``axil`` cluster are on ``axil_clk`` and
       in chain 8. Spares are stitched within their own domain, never right
       after a synchronizer's first stage, and the spares check traces each
       spare flop's clock to the port of its cluster's domain.
     - own spares check; sign-off crossings on both compact levels; own
       ``scan-shift`` through chain 8
     - scan shift passes through all nine chains of the compact top in
       *Sign-off of release 2.1, clean run*, chain 8 with its 95
       ``axil_clk`` flops and the two spares among them, 128 bits each with
       none wrong. The spares check passes with every spare flop's clock traced to its
       cluster's port, and the top's 93 ``axil_clk`` flops lie within
       212.5 um of the ``axil`` cluster. Sign-off crossings pass on both
       compact levels, with no register that takes no clock of the
       constraints and no crossing without an entry
   * - P4
     - The mix had no hold-delay cell, while the SRAM inputs need up to
       1.2 ns of hold at the slow corner. A spare flop through a spare
       ``nand2`` to a bank input gives about 0.4 to 0.5 ns, some 0.8 ns
       short, and a fix in metal alone cannot add a cell.
     - medium
     - One ``dlygate4sd3_1`` in every cluster and two in each bank-channel
       cluster (``SPARE_CHANNEL_EXTRA``). The specification gives hold at
       the SRAM pins as part of the reason for the mix.
     - own spares check, mix of every cluster against ``SPARE_MIX`` and
       ``SPARE_CHANNEL_EXTRA``; *Twinberry-EDU specification*, section
       Spare cells
     - the spares check passes on the final DEFs of both levels. Every
       cluster holds its mix, 384 of 384 cells without ties in the
       partition and 620 of 620 in the top. The four bank-channel clusters
       hold two delay cells each, the other 15 of the partition and the 31
       of the top one each
   * - P5
     - The top's channels get no cluster, yet the reach figure covered every
       standard cell, and the channels' port buffers lie about 1,300 um from
       the nearest cluster in the spine.
     - low
     - The top's reach is taken over the spine's cells, and the channels'
       cells are left out and named, because a fix at a port is made at its
       register in the spine.
     - own spares check on the compact top (``make
       spares-check-top_compact``)
     - the spares check passes on the final DEF 00d660234101, with
       204.4 um at most over the spine's 23,579 cells (``rebuffer2145`` to
       ``s17``), 250 um allowed, with the channels' 906 cells named in the
       report. The partition reaches 216.2 um over all its 19,955 cells
   * - M1
     - The taps (``u_tracker.overrun``, a core reset leaf, the word, state
       and data registers' nets) are spine nets that can run on Metal5 or
       TopMetal1. Destroying and rerouting a changed net whole, as ECO 1
       did, removes its Via4 and Metal5 shapes, so the frozen layer items
       fail and the mask list grows. Within Metal1 to Metal4 only Metal3
       runs horizontally.
     - high
     - An existing net keeps its 2.1 wiring on every layer and only the
       new branch is routed, as a temporary net that ends on the net's own
       Metal2 or Metal3 wiring and is merged at the splice. New nets and
       the tie nets that lose loads are routed whole, in a scratch session
       in which every other net is special. The script lists each changed
       net's held-layer shapes and stops if one would be removed.
     - [frozen] layer items of ``edu_top_compact_eco2``; own mask
       comparison (``make mask-compare``) and its cases of a moved Metal5
       wire and a moved GatPoly shape; ``make eco2-change-bad``, a tap
       forced through a spare buffer onto a net with TopMetal1 wiring
     - frozen passes with 0 changes on the base layers and on Via4,
       Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, 0 cells added,
       removed, resized or moved and 21 nets rerouted of 21 allowed
       (*Sign-off of release 2.2, clean run*). The mask comparison lists
       Metal2, Via1, Via2, Metal3, Via3 and Metal4 and passes; it fails the
       moved Metal5 wire and the moved GatPoly shape. The forced tap stops
       the change stage on ``net11133`` (21 held shapes) before any
       routing
   * - M2
     - The ECO 1 rule applied every patch in its folder in name order, so
       an ECO 2 patch would either stop every build from ``edu_top_eco1``
       on or put bit 7 into the 2.1 top, which would then no longer rebuild
       to the ECO's start, final DEF 00d660234101.
     - medium
     - ECO 2's patches stand in their own folder and are applied by their
       own rule to a copy of the patched ECO 1 sources. The ECO 1 rule
       names its three patches.
     - rebuild of the compact top with the ECO 2 patches committed; ``make
       eco-src`` on a built tree; ``make eco2-src-bad``, a patch that does
       not apply
     - the compact top rebuilds to 00d660234101 in *Sign-off of release
       2.2, clean run*, and ``make eco-src`` does nothing on a built tree.
       The ECO 2 copy stops on the broken patch (1 of 3 hunks failed)
   * - M3
     - Release 2.1's two misses, views against flat timing at the drain
       outputs and the read-back of the top's slow Liberty view, sit on
       paths that the ECO does not move, so both would return on release
       2.2 and its hand-off would stop at the same step.
     - medium
     - Both are traced and fixed at their cause on the 2.1 layouts, with
       the tolerances kept (*Views against flat timing on the compact top*;
       *Hand-off read-back of release 2.1*). Both timing sessions of the view
       comparison now take the port budgets' reference register that the
       level's sign-off run resolved, and the top's clock-to-output tables are
       timed again on their whole grid.
     - own view comparison on ``edu_top_compact`` and the ECO top, with
       its case of a view arc made 0.15 ns faster; ``make handoff`` and
       ``make handoff HANDOFF_RELEASE=2.1``, each writing its manifest
     - views against flat pass on both tops, 0.054 ns at most on the
       compact top against 0.1 ns allowed, and the faster arc fails. The
       slow Liberty view reads +0.4602 against +0.4603 ns. Both hand-offs
       write their manifests
   * - M4
     - The port table's page named three synthesized netlists by sha256,
       so regenerating it for the ECO 2 sources would stop the 2.1
       hand-off, and leaving it would stop the 2.2 hand-off.
     - medium
     - The port table has a page per release, each naming the patch sets
       of its sources, and the hand-off takes the page of the release that
       it builds.
     - both hand-offs from one checkout; ``make handoff-bad``, the 2.1
       hand-off given the 2.2 page
     - both hand-offs write their manifests from one checkout, and the 2.1
       hand-off refuses the 2.2 page
   * - M5
     - Spare inputs are tied eight to a ``tielo`` in mix order, so a fix
       that takes several gates of one cluster can empty a tie net, which
       the spares check failed for 0 loads.
     - low
     - On the ECO top a tie whose loads the change table takes may drive
       none. More than 8 loads, or a load outside its cluster, still fails.
     - own spares check on the ECO top (``make spares-check-eco2``), and
       its cases of a change table without a used spare and of a tie
       driving a load of another cluster
     - the spares check passes with 7 spares used and 613 logic spares and
       flops left. ECO 2 empties no tie net (the seven that lose loads keep
       1 to 7). Both bad cases fail
   * - M6
     - The plan called an overrun a line period too short for the drain,
       yet no legal configuration overruns by itself with ``m_pix_tready``
       high, so software following that text would reconfigure for a stall
       downstream.
     - low
     - Bit 7 means that a drain had not finished when its half reopened,
       with its three causes (a downstream stall, ``sync_line`` faster than
       the line length, lines started during the sweep after a core
       reset), in *Twinberry-EDU interface*.
     - ``drain``: bit 7 stays 0 over back-to-back lines at DWELL_SHIFT 5,
       and is set at the legal line period with ``m_pix_tready`` throttled
       to one beat in four
     - passes in the ECO 2 copy's bench, in plain Verilator, in the
       four-state simulator and under the sign-off command's bench check;
       the ECO 2 bench fails ``drain`` on the ECO 1 copy's RTL
   * - L1
     - Once ``rtl/`` holds ECO 1 and ECO 2, the ECO copy rule still applies
       ``rtl.patch``, which patch refuses as already made. The copy stops,
       so the testbench, model and cases of release 2.2 are missing at the
       head, and bench, coverage, mutants, gate-level runs and power fail at
       every new level from the fold on.
     - high
     - The copies take ``tb/``, ``model/`` and the cases and apply only the
       bench, model and cases patches of ECO 1 and then ECO 2. The fold is
       compared byte for byte with the ECO 2 copy's ``rtl/`` built at
       release 2.2's commit.
     - ``make fold-compare`` and ``fold-compare-bad`` in the fold's commit
       and in CI; CI's bench, mutants and coverage from the ECO 2 copy
     - ``make fold-compare`` passes in the fold's commit (7eee3dd): 29
       files, 114,408 bytes, equal to the ECO 2 copy's ``rtl/`` of 9d996e5,
       and the bad case fails. The head's ECO 2 copy equals release 2.2's in
       ``rtl/`` (before the power changes), ``tb/``, ``model/`` and
       ``tests/``. Bench 16 of 16 items, coverage 100% of lines and
       branches and mutants 29 of 30 at both levels of the clean run
   * - L2
     - The lock held ``rtl/`` at release 1.1, so the fold would fail
       ``lock`` at every level. A checkout of release 2.2 lacks the limits
       files locked for the spin, so an older release rebuilt from its
       commit fails ``lock``.
     - high
     - ``rtl/`` and ECO 1's RTL patch leave the lock, and the testbench,
       model, case generator and both ECOs' bench, model and cases patches
       stay locked. The README says that an older release rebuilt from its
       commit fails the sign-off command's ``lock`` item alone, and that
       its clean-run record is its sign-off.
     - ``signoff run --only lock`` at the head; a checkout of release 2.2;
       the README's release section
     - ``lock`` passes on both IHP levels at the head (23 locked files).
       A checkout of release 2.2 fails ``lock`` on exactly the three limits
       files of release 3.0. The README's release section says so
   * - L3
     - The compact floorplan sizes the partition's core from its cells at
       65%. One site of core width is about 350 um2 of cells, so any
       netlist change moves the partition's die, its SRAMs, the top's die,
       pins and partition places, and the spin is no drop-in.
     - high
     - Both levels read die, core, SRAM places, pins and partition places
       from release 2.0's committed outline tables. Utilization is a
       result, reported beside release 2.1's 67.0% placed.
     - own outline check against release 2.0 on both levels and the LEF
       comparison, in CI (``ci-layout-lp``) and ``make signoff``
     - the outline check passes on both levels, placed and final (die,
       core, 438 partition pin rows, 4 SRAMs, 570 top pin rows, 4
       partitions), and both LEF files equal release 2.0's, in the clean
       run and in the hand-off. Utilization is 65.2% at floorplan and
       67.2% placed
   * - L4
     - Only ``power_mw`` was locked. At the slow corner a flop's clock
       energy falls from 21.7 to 17.5 fJ a cycle, so release 2.2 itself
       would read about 90 mW, and ``macro_mw`` or a slower register-port
       clock in the workload's plusargs would do the same.
     - high
     - The locked limits of both IHP levels fix the workload run, its
       steady window, the functional mode and the typical corner. No
       configuration sets ``macro_mw``, and the release table fails unless
       the top's figure equals its own cells plus four times the
       partition's run.
     - locked limits, validated by the sign-off command; the release
       table's check (``make release-table-3.0``), shown failing on a
       mismatched figure (``release-table-3.0-bad``)
     - the limits validate and both IHP runs pass with them. The release
       table finds 87.967 mW = 20.242 + 4 x 16.931 mW, and fails on a
       partition total 1% high (88.644 against 87.967 mW)
   * - L5
     - The port budgets carry the lag 5.1 ns less the mean ``core_clk``
       arrival (4.158 ns at the slow corner in release 2.2). Taking out the
       root delay cells for power leaves the ``sync_*`` inputs under the
       +0.15 ns floor and raises the output hold need from 0.94 to about
       3.3 ns.
     - medium
     - The mean arrival stays within 0.05 ns of 4.158 ns at the slow
       corner. The root delay cells are not a power candidate, and tree
       savings are counted below the root.
     - own clock insertion script's mean arrival on both releases and its
       bad case; the sign-off command's port budgets at every corner
     - mean ``core_clk`` arrival 4.160 ns at the top's registers, +0.002 ns
       from release 2.2 (sign-off 4.1598 ns); the script's bad case, with
       the root delay cells replaced by buffers, fails at 2.617 ns. The
       port budgets pass at every corner, and the hand-off's lag moves by
       under 0.05 ns on both clocks
   * - G1
     - The plan gave the ``core_clk`` port budgets as shares of the period,
       2.934, 3.334 and 4.090 ns at 7.407 ns. The requirements fix 3.3,
       3.75 and 4.6 ns, and the scan controller still sits across the same
       die, so with the 0.942 ns lag a scan-sync path up to 0.51 ns too
       slow would pass and fail on the die.
     - high
     - The budgets stay the requirements' figures in ns, locked as
       ``input_ns`` and ``output_ns``. The drain outputs' shortfall is
       closed at its cause, the hold that the fast corner asks of them
       (specification, Faster speed grade).
     - the sign-off command's ``sdc`` and ``slack`` on ``edu_top_hs``; own
       flat timing
     - ``sdc`` and ``slack`` pass on ``edu_top_hs`` with the budgets in ns
       (setup +0.090 ns, hold +0.054 ns, *Sign-off of release 4.0, clean
       run*). Own flat timing misses: -0.308 ns of setup at the drain
       outputs and -0.017 ns of hold at the ``sync_*`` inputs at the fast
       corner, since its mean arrival counts the partitions' registers,
       whose tree scales less between corners. Release 4.1 closes it at
       its cause, the reference (row F1)
   * - G2
     - The latency probe stopped timing an event at its first bank write,
       so release 3.0 read 18 cycles where the worst case, the second
       update of a remote event, is 19. Two added stages would read 20 and
       pass while that update lands at 21.
     - medium
     - The figure is taken at the last bank write of each isolated event
       and held to 20 cycles. A directed run offers isolated events of all
       four kinds from every quadrant, since the testbench's own have no
       second share.
     - own latency check (``make event-figures``), and its bad case on a
       copy with one register after the ingress and one before the
       crossbar (``make event-figures-bad``)
     - 15, 16, 18 and 19 cycles for the best and second, local and remote
       updates, 19 at worst over 40 events (commit 27bc9ec, release 3.0's
       RTL, which release 4.0 keeps). The bad copy passes all twelve runs
       and fails the check at 21 on the second remote update, where the
       first write read 20
   * - G3
     - The ``lines`` run's sync trials clear the register write's response
       by less than a cycle at 7.407 ns, so its result rests on the clock
       phase that earlier traffic leaves.
     - medium
     - The register port and its synchronizers are not changed, and a run
       that fails after a change is listed as a miss with its cause.
       Release 4.0 changes no RTL.
     - the sign-off command's ``bench`` at 7.407 ns (the simulator applies
       7.408 ns) on every level of release 4.0
     - ``bench`` passes 16 of 16 items on ``edu_top_hs`` and
       ``edu_quad_hs`` in the clean run; the ``lines`` run's trials 14 and 15
       fall 0.8 and 6.5 ns after the response (run record *Function of
       release 4.0's RTL at 7.407 ns*). No run failed, so no miss is listed
   * - G4
     - The configurations held budgets in ns that are shares of the cycle:
       the scan pins in the functional mode at 3.333 ns and the partition's
       ports at 5.833 ns. An SDC derived from 7.407 ns writes 2.963 and
       4.907 ns, and sign-off fails all 16 core scan pins and every
       partition port.
     - low
     - Each SDC sets ``core_period`` once and derives every share from it.
       ``scripts/write_configs.py`` writes the configurations from the
       period in the locked limits and fails when an SDC states another.
     - the sign-off command's ``sdc`` on both levels; CI's ``configs`` step
       and its bad case (``make configs-check-bad``, an SDC at 8.333 ns)
     - ``sdc`` passes on both levels in the clean run. The check passes at
       the head and its bad case fails on the partition's SDC at 8.333 ns
       (``FAIL constraints/edu_quad.func.sdc: core_period ['8.333'], the
       limits give 7.407``)
   * - F1
     - Flat timing resolved the port budgets' reference in its own session,
       over all 18,461 registers, partitions' included, where sign-off and
       the integration notes count from the top's 6,249. On the drain path
       of release 4.0 it took a partition register 0.664 ns earlier than the
       top's, read -0.308 ns where sign-off read +0.114 ns, and held the
       release back. The same mismatch the other way would pass a block
       whose budgets the neighbours cannot meet.
     - medium
     - The reference is resolved once a mode and corner on the top with the
       partitions' views, as sign-off resolves it, and written as an SDC of
       numbers by the hand-off's writer. Flat timing reads it and fails a
       reference inside a partition, a slow-corner mean more than 0.05 ns
       from 4.158 ns, a lag off the contract, or another SDC
       (specification, Flat timing and its reference).
     - own flat timing and ``make flat-contract-bad``; ``make path-terms``
       (run record *Flat timing against the top's sign-off*)
     - flat setup +0.114 ns and hold +0.042 ns in *Sign-off of release
       4.1, clean run*, within 2 ps of sign-off. The bad cases fail at
       setup -0.100 ns (drain outputs 0.10 ns late), hold -0.050 ns (sync
       inputs 0.05 ns short at the fast corner) and on a reference over
       every register (``u_quad0/u_config.templates[258]``). Release 4.0's
       layouts read +0.090 and +0.054 ns on the fixed check
   * - F2
     - The partition's timing views were written from the router's own
       extraction, while sign-off, flat timing and the hand-off read
       sign-off's. The clock-to-output arcs of the scan outputs came out
       0.040 to 0.050 ns short (0.043 ns of it on the partition's clock
       tree), and release 4.0's hand-off stopped at its read-back, 0.052 ns
       over flat against 0.05 ns. A top closed on such views can miss by
       that much at a partition's outputs.
     - medium
     - The views are written from sign-off's extraction of the partition,
       so the partition is signed off first, and the top is laid out and
       signed off on them. The read-back keeps its 0.05 and 0.01 ns bounds.
     - the hand-off's read-back and its bad cases (``make handoff-bad``);
       own view comparison
     - the read-back passes in the clone of the clean run of release 4.1,
       no port more than 3.6 ps better than flat, and the views against
       flat within 0.005 ns at every corner (0.053 ns in release 4.0)
   * - B1
     - A cost-down derivative with the kit's single-port 512 x 32 SRAM
       serves at most half an update a cycle in a bank. The ``drain`` run
       offers row R8's corner pattern one event a cycle for 2,300 cycles
       with a lag bound of 640 cycles: release 4.1's bank serves about
       0.875 update a cycle there and its last event waits about 330
       cycles, but at 0.5 event n waits about n - 120 cycles and passes 640
       near event 760. The worst-contention segment (bound 64) and the
       ``banks`` run's filler (bound 1,200, 4,800 cycles needed) fail the
       same way.
     - high
     - None inside the derivative, whose own case bounds would be tests
       relaxed for area. The derivative was set aside, and release 5.0
       recovers area with the two-port SRAMs.
     - not built
     - not built; the two-port bank of releases 4.1 and 5.0 passes the
       ``drain`` and ``banks`` runs
   * - B2
     - Row S2's pattern puts four updates per three events into bank 3 of
       quadrant 0. At a third of an update a cycle, 46 updates held between
       the FIFOs and the bank at 3 cycles each add 138 cycles to the plan's
       131, 269 cycles against a ``CLOSE_DELAY`` of 256, so a line's last
       remote updates are dropped as late.
     - high
     - None: a longer ``CLOSE_DELAY`` changes the function and the locked
       model's constant. The derivative was set aside.
     - not built
     - not built
   * - B3
     - The single-port rule "no issue at t after one at t-2" either breaks
       the reset sweep, which writes one word a cycle, or doubles the sweep
       to 1,024 cycles, and the ``collisions`` run then misses its first
       beat of a line closed during the sweep by about 450 cycles.
     - medium
     - A rule stated by port use would keep the sweep. Moot once the
       derivative was set aside.
     - not built
     - not built
   * - A1
     - The flow gives a bank channel spare clusters only where the gap
       between its two halos is at least 60 um. An 83 um channel between
       15 um halos leaves 53 um, so the partition keeps only the band's 15
       clusters, a cell at a channel's west end lies about 830 um from the
       nearest, and spare insertion stops on its 250 um reach. The channel
       clusters are also the only ones with the delay cells kept for a
       metal-only hold fix at an SRAM input.
     - high
     - Each bank channel keeps its two clusters with their delay cells. The
       dense partition sets the channel threshold from its new channel
       (specification, Area recovery), and the spares check requires every
       bank channel's clusters.
     - spare insertion and the spares check on ``edu_quad_dense``, and the
       check's bad case on a channel left without clusters
     - each bank channel holds its two clusters (``c00`` to ``c03``), 19 of 19
       clusters in the partition, reach 208.6 um (*Sign-off of release 5.0,
       clean run*); the bad case fails with "bank channel 1 ... (68.85 um
       between the halos) holds 0 of its 2 clusters"
   * - A2
     - The first draft judged an 83 um channel, but the floorplan rounds the
       core up to whole rows: 879.08 + 15 + 166 = 1,060.08 um becomes 281
       rows, a die of 6,205,584 um2 over that draft's 6.2 mm2 goal, and the
       split then rounds the lower channel below the height reasoned about.
     - medium
     - The goal is stated in rows as well: 6.3 mm2 is 283 core rows or
       fewer at 1.30:1. The specification gives both channels' heights
       after the split into whole rows, and the outline script stops when a
       die exceeds its goal.
     - sign-off's die-area goals; ``make outline-5.0-check`` and
       ``make outline-5.0-bad``
     - 283 rows; partition die 1,266,905 um2 and top die 6,291,534 um2, both
       under their goals at sign-off; the bad case stops at 284 rows (top
       die 6,334,346 um2); the lower channel has its 18 rows after the split
   * - A3
     - Density was counted on the core, but the placer counts the rows
       outside the halos. At 280 rows there are about 575,000 um2 of rows
       for 318,262 um2 of cells, 0.55 before spares, at the partition's
       placement density of 0.55, so global placement stops. Release 2.0's
       channel content, about 28,500 um2, fills 76 to 83% of a channel of
       49 to 55 um between halos before the tree, offset, hold and spare
       cells.
     - medium
     - The analysis measures each channel's content and the density on
       rows, and the specification derives the halos, each channel's rows
       and the placement density from row area. Bank logic stays beside its
       macro, so the forward path gains no round trip.
     - run record *Area analysis of release 4.1 before the area recovery*;
       the first dense placement and global route
     - 594,192 um2 of rows outside the halos, 55% filled at the start, placed
       at 0.60; every global route of both levels ends with no overflow by
       the router's count (run record *Layout of the area recovery*)
