============================
Twinberry-EDU design review
============================

Each row is a fault of the plan, shown by a concrete case worked through it,
and the fix now in *Twinberry-EDU specification* and *Twinberry-EDU
interface*. Rows R1 to R10 come from the review of the first plan, and rows
S1 to S5 from the second review of the fixed plan. A high fault gives wrong
counts, a hang or a silicon failure in normal use. A medium one does so in a
corner case or costs a margin that the plan relied on.

Bench runs are named as in the testbench. A row stays open until its test
or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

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
     - bench ``lines``
     - open
   * - R2
     - At DWELL_SHIFT 4 a line lasts 2,048 cycles, less than its close delay
       plus 2,048 drain beats, so back-to-back lines overran with
       ``m_pix_tready`` held high.
     - high
     - DWELL_SHIFT is limited to 5 to 12. The shortest line leaves about
       3,830 cycles for 2,048 beats.
     - bench ``drain`` (no overrun at 5), ``stalls`` (a throttled
       ``m_pix_tready`` forces a counted overrun)
     - open
   * - R3
     - With event FIFOs 4 deep, an event from a line's last cycle waited
       behind 4 events and reached a remote bank after the 24-cycle close
       delay, so updates were dropped as late on every line at rated load.
       Random quadrants also stalled the stream in 2% of cycles.
     - high
     - FIFOs are 8 deep. The close delay is derived from the worst path
       (see S2). The rate is stated for rotating and random quadrants, and
       P = 2 is excluded.
     - bench ``workload`` (rate, no late update), ``random_quadrants``
     - open
   * - R4
     - Updates X, Y, X on one word. The third read is sampled on the edge of
       the first write and returns undefined data, and a forward of the
       newest write (Y) alone misses it. X, idle, X fails the same way.
     - medium
     - The forward keeps the words of the last two writes, compares both
       addresses (the newer wins) and selects the whole word before the add.
     - bench ``banks`` and an RTL assertion
     - open
   * - R5
     - With L = 2, subtracting L at ``sync_line`` from a time base that
       already lagged by L moved pixel boundaries two cycles early. An event
       in the last cycle of pixel 127 became pixel 128 and was dropped.
     - medium
     - ``sync_frame`` loads the time base with L, so it equals pin time.
       The line start was corrected again in S1.
     - bench ``lines`` (first and last cycle of pixels 0 and 127 at
       DWELL_SHIFT 5 and 12)
     - open
   * - R6
     - With only the core in reset, the register port raised ARREADY and
       then waited for an acknowledge that the reset held low, forever if
       ``core_clk`` stopped. A core reset during the acknowledge's crossing
       gave an OKAY read of cleared data.
     - high
     - The slave sees the core reset, holds its ready outputs low, ends an
       access in flight with SLVERR and starts no request until the
       acknowledge is low.
     - bench ``reset_core``, ``registers``
     - open
   * - R7
     - A core reset alone in mid-traffic cleared the templates and weight
       tables. After the sweep the stream reopened, every score tied and
       every line was written wrong with no counter moving.
     - medium
     - ``CONTROL.enable`` resets to 0 and gates ``s_evt_tready``.
       ``STATUS.core_reset`` is sticky.
     - bench ``reset_core``
     - open
   * - R8
     - Hits in quadrant 0 at (1,1), quadrant 1 at (1,4) and quadrant 2 at
       (4,1) feed bank 3 of quadrant 0 an update every cycle. With strict
       update priority the drain got no slot and the whole line overran.
     - medium
     - While the drain has work each bank gives it at least one slot in
       four, and updates back-pressure.
     - bench ``drain`` (that pattern at full rate while a line drains at
       DWELL_SHIFT 5)
     - open
   * - R9
     - One clock leaf for an SRAM's two clock pins and its 32 read-data
       flops is 34 loads against the kit's fanout limit of 8. Split leaves
       add skew that the read-path budget did not carry.
     - medium
     - Five sibling leaves of one parent buffer, 8 loads or fewer each, and
       0.1 ns of leaf skew in the read-path budget.
     - partition clock tree run (SRAM read paths and clock fanout, slow
       corner)
     - open
   * - R10
     - The 130 event nets cross the 40 um west channel, which has about
       166 horizontal tracks. The kit's usual derating left 111, so global
       routing overflowed.
     - medium
     - No capacity derating over both channels, which hold only port
       buffers. The track budget is stated in the floorplan.
     - top global routing run (overflow in both channels)
     - open
   * - S1
     - After the R5 fix the tracker recorded the time base at
       ``sync_line`` as the start, but the pulse reaches it L cycles after
       the pins. With L = 3 every pixel boundary sat 3 cycles late and
       events in a line's first 3 cycles were dropped.
     - medium
     - The line start is the time base minus L, the pulse's pin time.
     - bench ``lines``
     - open
   * - S2
     - Hits rotating over (2,3), (1,4) and (4,3) send bank 3 of quadrant 0
       four updates every three events. While a line drains that takes
       5.3 cycles, so 8 queued events wait 43 cycles, and an event from the
       line's last cycle needs about 76 cycles to its bank. A close delay of
       64 dropped it.
     - high
     - ``CLOSE_DELAY`` is 256.
     - bench ``banks`` (that pattern with last-pixel events while a line
       drains, no late update)
     - open
   * - S3
     - The core reset reached the AXI4-Lite logic asynchronously, so the
       slave's ready outputs and state machine could change between
       ``axil_clk`` edges or go metastable when the reset ended.
     - high
     - The core reset passes two ordinary ``axil_clk`` flops, and the
       minimum reset length includes them.
     - bench ``reset_core``, ``reset_both``; top sign-off run (clock-domain
       crossings)
     - open
   * - S4
     - Port budgets were counted from the block's own mean clock arrival,
       about 4.0 ns, while the neighbours are built to 5.1 ns. The event
       input had 1.1 ns less setup time than the constraints showed, and no
       output was checked for hold against the later capture.
     - high
     - The constraints add 5.1 ns less the block's mean arrival to every
       input's maximum delay and set minus that difference as every
       output's minimum delay.
     - top constraint check before routing; top sign-off timing run
     - open
   * - S5
     - Back-to-back single-line frames all start their line at 0. An event
       from the last cycle of one frame that reached the tracker after the
       next ``sync_frame`` matched the new line and was counted there.
     - high
     - The frame rule: an event whose timestamp is greater than the current
       time base belongs to the previous frame.
     - bench ``lines`` (single-line frames every 4,096 cycles)
     - open
