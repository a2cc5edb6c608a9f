=========================
Twinberry-EDU interface
=========================

The event deconvolution unit (EDU) takes detector events on a 128-bit
AXI4-Stream, picks the two beams that most likely produced each event,
adds one count split between them into per-beam pixel lines, and streams
every finished line out on a 64-bit AXI4-Stream. Software sets it up
through an AXI4-Lite register port. This page gives what is seen at the
ports and registers, precisely enough to verify the block from it. The
partition interface at the end is internal and is given for the
integration of the four hardened partitions.

Numbers and naming
==================

Beam ``b`` and detector element ``b`` are the same index, ``b = 8*row + col``
with ``row`` and ``col`` from 0 to 7. Row 0 is north and column 0 is west.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Meaning
   * - quadrant
     - ``{row[2], col[2]}``
     - 0 NW, 1 NE, 2 SW, 3 SE
   * - local beam
     - ``{row[1:0], col[1:0]}``
     - beam within its quadrant, 0 to 15
   * - bank
     - ``{row[0], col[0]}``
     - one of the quadrant's four pixel banks
   * - beam in bank
     - ``{row[1], col[1]}``
     - one of the bank's four beams

Orthogonal neighbours differ in ``row[0]`` or ``col[0]`` and so never share
a bank. Two beams two rows or two columns apart (N and S, or W and E of one
element) do share a bank.

A count is 16 bits unsigned in 12.4 fixed point, so one whole event adds
16 LSBs. Counts saturate at 0xFFFF.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Mode func
     - Mode shift
   * - ``core_clk``
     - core logic, partitions, SRAMs, both streams, sync inputs
     - 135 MHz (7.407 ns)
     - 25 MHz
   * - ``axil_clk``
     - AXI4-Lite slave, asynchronous to ``core_clk``
     - 60 MHz (16.666 ns)
     - 25 MHz
   * - ``core_rst_n``
     - core reset, active low, asserted asynchronously
     -
     -
   * - ``axil_rst_n``
     - register-port reset, active low, asserted asynchronously
     -
     -

``axil_clk`` may stop while no register access is in flight, and the core
runs on.

Each reset is released through a two-flop synchronizer in its own clock.
In ``test_mode`` each synchronized reset, and the copy of the core reset
in the ``axil_clk`` domain, is replaced by its pin.

Core reset alone
----------------

``core_rst_n`` low clears the whole core domain: the event FIFOs and
pipelines, tracker, drain, register file (``CONTROL`` back to its reset
value, counters, ``STATUS.error``, ``STATUS.overrun``, templates and
weight tables to 0) and
the crossing logic on the core side. SRAM contents are not cleared by the
reset itself. After release the core sweeps every bank word to zero, which
takes 512 cycles plus a few cycles of pipeline, with ``STATUS.sweeping``
set. ``s_evt_tready`` stays low while the core is in reset, while it
sweeps, and while ``CONTROL.enable`` is 0. ``m_pix_tvalid`` is low in reset
and after it until a new line drains. ``STATUS.core_reset`` is set by the
reset and tells software that tables must be reloaded before
``CONTROL.enable`` is set again.

The register port sees the core reset through a two-flop synchronizer
clocked by ``axil_clk`` (ordinary flops, no asynchronous assertion on the
``axil_clk`` side). While the synchronized core reset is high the slave
holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low,
completes an access already in flight with SLVERR, and starts no new
crossing until it has seen the core's acknowledge low. A read whose
acknowledge reached the slave before it saw the reset completes with OKAY
and the data read before the reset, because the read-data holding
register is not cleared by the core reset.

Register-port reset alone
-------------------------

``axil_rst_n`` low clears the AXI4-Lite slave and its half of the crossing.
All ready and valid outputs of the register port are low while it is in
reset. The core keeps running, and the registers keep their values. An
access in flight is abandoned: a write whose request had reached the core
may or may not have taken effect, and software must repeat it. A write
that takes effect writes its own register with its own data, and the
first access after the reset gets its own result. The core
drops its acknowledge when it sees the request low.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles and 4 ``axil_clk`` cycles, both clocks running
     - the core synchronizer and the two-flop crossing into ``axil_clk`` must
       both see it
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles and 4 ``core_clk`` cycles, both clocks running
     - the request must be seen low by the core's synchronizer

Both resets may be asserted together, in any order, and released in any
order. The first access after a release is accepted in the first cycle
in which the port's ready is high; the port never raises ready earlier.

Event stream input
==================

AXI4-Stream slave on ``core_clk``, one event per beat, no TLAST or TKEEP.

.. list-table::
   :header-rows: 1

   * - ``s_evt_tdata`` bits
     - Field
   * - [5:0]
     - hit element, row in [5:3], column in [2:0]
   * - [37:6]
     - timestamp, ``core_clk`` cycles since ``sync_frame`` was at the pins
   * - [127:38]
     - nine 10-bit unsigned amplitudes, ``a[k]`` at ``[38+10k +: 10]``,
       ``k = 3*(dr+1) + (dc+1)`` for the element at row offset ``dr`` and
       column offset ``dc`` from the hit element

Amplitudes outside the 8x8 array arrive as zero. A beat is taken on a
rising edge of ``core_clk`` at which ``s_evt_tvalid`` and ``s_evt_tready``
are both high. With quadrants in rotation the block takes one event every
cycle. Each accepted event is counted in ``EVENTS_IN``, including those
that the tracker then drops.

Scoring
-------

The five candidates are the hit element's own beam and its four
orthogonal neighbours. Position index ``p``: 0 centre, 1 north
(row-1), 2 south (row+1), 3 west (col-1), 4 east (col+1). A candidate
outside the array is invalid and never chosen.

The partition that owns the hit element's quadrant computes for each
valid candidate ``score[p] = sum over k of T[p][k] * a[k]``, with the
signed 8-bit template coefficients ``T`` of that partition. Products are
18 bits signed and scores 22 bits signed, so nothing overflows.

Selection and split
-------------------

The best candidate has the highest score and the second the next
highest. Ties go to the lower position index. The difference
``d = score[best] - score[second]`` is shifted right by
``CONTROL.diff_shift`` and saturated to 15, and indexes the partition's
16-entry weight table. The entry ``w`` (an entry above 8 is taken as 8)
is the second candidate's share in sixteenths. The best beam's pixel gets
``16 - w`` and the second's ``w``. An increment of 0 writes nothing.

Worked example: hit element 9 (row 1, column 1), all templates zero except
``T[0][4] = 10`` and ``T[1][1] = 8``, amplitudes ``a[4] = 100``,
``a[1] = 90``, others 0. Scores: centre 1000, N 720, S 0, W 0, E 0.
Best is centre, second N, ``d = 280``. With ``diff_shift = 5`` the index is
8. If table entry 8 is 3 the centre pixel gets 13 and beam 1's pixel gets 3.

Pixel and line
--------------

The tracker gives each event a line and a pixel. A line is opened by
``sync_line`` and records its start in pin time (see Sync inputs). The
event's pixel is ``(timestamp - start) >> DWELL_SHIFT`` of that line. The
event belongs to a line when ``timestamp >= start`` and the pixel is 127
or less. Matching rules, in this order:

1. The event's frame: if its timestamp is greater than the current time
   base, it belongs to the frame before the last ``sync_frame``;
   otherwise to the current frame. Only open lines of that frame match.
2. Of the matching lines, the newest that holds the timestamp (start at or
   before it, pixel 127 or less) is taken.
3. An event that matches no open line is dropped and counted in
   ``EVENTS_DROPPED``. So is an event whose line's half is still draining
   a previous line (an overrun, below).

Both updates of an event go to the same line and pixel index, in the two
beams' own banks.

Sync inputs
===========

``sync_frame`` and ``sync_line`` are single-cycle pulses on ``core_clk``.
They reach the tracker a fixed ``SYNC_LATENCY`` (L) cycles after the pins.

* Time base: a 32-bit count of cycles since ``sync_frame`` was at the pins.
  The tracker loads it with L when the pulse reaches it, so it always
  equals pin time.
* ``sync_frame`` also clears the line number (``LINE``) and starts a new
  frame. A line of two frames back that is still open is closed at once.
* ``sync_line`` opens a new line. Its start is the time base minus L, the
  pin time of the pulse. The half toggles at every ``sync_line`` and is
  never cleared by ``sync_frame``, so a frame with an odd line count does
  not reopen a line still draining. The line number increments.
* Each line takes ``CONTROL.dwell_shift`` when it opens and keeps it.
* A line closes ``CLOSE_DELAY = 256`` cycles after its last pixel ends,
  that is at pin time ``start + (128 << DWELL_SHIFT) + 256``, counted by
  the line's own counter. Its drain starts then.
* ``sync_line`` for a half whose previous line is still open, waiting to
  drain or draining is an overrun (see Requests that meet).
* The half register resets so that the first line after a core reset
  uses half 0. ``LINE`` counts the lines started in the frame, so it
  reads 1 during the frame's first line.
* A ``sync_frame`` with no ``sync_line`` since the last one still starts a
  frame, which has no line. An event stamped in that frame matches no line
  and is dropped and counted in ``EVENTS_DROPPED``, also when it is seen
  after the next ``sync_frame``.
* ``sync_line`` before any ``sync_frame`` after reset counts from the time
  base as the reset left it, and must come at least L cycles after the
  reset is released.
* After a core reset the time base reads 0 in the ``core_clk`` cycle that
  begins at the second rising edge after ``core_rst_n`` rises, as though
  ``sync_frame`` had been at the pins in that cycle. This assumes that the
  rise meets the synchronizer's setup time, and is otherwise one cycle
  later. Bench run ``collisions`` places events on the pixel edges of
  such a line.
* The frame rule is exact when every frame is longer than the longest
  delay from an event's timestamp to the tracker. Lines are at least
  4,096 cycles, so every frame with a line is. A frame with no line must
  last at least ``CLOSE_DELAY`` (256) cycles, since the line two frames
  back closes at its end, and a shorter frame can drop that line's last
  events or count their updates as late.

CLOSE_DELAY is derived in the specification from the front-end allowance
(16 cycles from timestamp to port), the longest port stall, the event
FIFO wait, the pipeline and the bank queue service under drain.

Updates for a closed line
-------------------------

An update that reaches its bank when its half is no longer open is
dropped and counted in ``UPDATES_LATE``.

Drain stream output
===================

AXI4-Stream master on ``core_clk``. Each closed line drains as 2,048
beats of four pixels of one beam. Lines drain in the order they closed.
Up to 65,535 closed lines can wait, and among them at most three places
where two lines in a row are on the same half. Such a place comes only
from a line that closes before the line started just ahead of it, which
needs a smaller ``dwell_shift``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``m_pix_tdata[63:0]``
     - pixels ``4g`` to ``4g+3`` of one beam, pixel ``4g+i`` in
       ``[16i +: 16]``
   * - ``m_pix_tuser[7]``
     - line parity, the half the line used
   * - ``m_pix_tuser[6]``
     - first beat of the line
   * - ``m_pix_tuser[5:0]``
     - beam
   * - ``m_pix_tlast``
     - last beat of the line

Beat order: beat ``n`` (0 to 2047) comes from quadrant ``n % 4``, bank
``(n / 4) % 4``, and ``i = n / 16``, with beam in bank ``i / 32`` and pixel
group ``g = i % 32``. The beam is then ``row = {q[1], bib[1], bank[1]}``,
``col = {q[0], bib[0], bank[0]}``.

Once ``m_pix_tvalid`` is high it stays high, with the beat unchanged,
until ``m_pix_tready`` is high. The drain clears each word it reads, so
the half starts the next line at zero. With ``m_pix_tready`` high the
drain sends one beat a cycle, except among a line's first 16 beats, where
``m_pix_tvalid`` can be low for up to 5 cycles in all while updates keep a
bank busy. ``LINES_DRAINED`` counts lines whose last beat has been sent.

Bank access rules
-----------------

Each bank does one update a cycle. While the drain has work each bank
gives it at least one cycle in four, and updates wait.

A count that would pass 0xFFFF stays at 0xFFFF, and ``SATURATED`` counts
the update. An update that brings a count to exactly 0xFFFF is not
counted.

Register port
=============

AXI4-Lite slave on ``axil_clk``: 12-bit addresses, 32-bit data, one
transaction at a time. Address bits [1:0] are ignored. ``WSTRB`` is
ignored: every write writes the whole word. ``AWPROT`` and ``ARPROT`` are
not present. Responses are OKAY, or SLVERR while the core is in reset
(above). Addresses that are not in the map read as 0 and ignore writes,
with OKAY.

The slave takes a write when ``AWVALID`` and ``WVALID`` are both high,
raising ``AWREADY`` and ``WREADY`` together for one cycle. It takes a read
when ``ARVALID`` is high and no complete write (both valid) is waiting.
``BVALID`` and ``RVALID`` stay high until ``BREADY`` or
``RREADY``.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x45445531
     - constant
   * - 0x004
     - CONTROL
     - RW
     - 0x00000500
     - [0] enable, [11:8] dwell_shift (5 to 12), [19:16] diff_shift
   * - 0x008
     - STATUS
     - RO, W1C bits 0, 6 and 7
     - 0x00000001
     - [0] core_reset (sticky), [1] sweeping, [3:2] half open (a line is
       open on the half, also while an overrun drops its events), [5:4]
       half draining (a closed line of the half drains or waits to drain),
       [6] error (sticky, from release 1.1),
       [7] overrun (sticky, from release 2.2)
   * - 0x00C
     - LINE
     - RO
     - 0
     - [15:0] line number in the frame
   * - 0x010
     - EVENTS_IN
     - RW (write clears)
     - 0
     - events accepted
   * - 0x014
     - EVENTS_DROPPED
     - RW (write clears)
     - 0
     - events outside every open line, or in an overrun
   * - 0x018
     - UPDATES_LATE
     - RW (write clears)
     - 0
     - updates that reached a closed half
   * - 0x01C
     - SATURATED
     - RW (write clears)
     - 0
     - updates that saturated a count
   * - 0x020
     - OVERRUNS
     - RW (write clears)
     - 0
     - lines that reopened a half still draining
   * - 0x024
     - LINES_DRAINED
     - RW (write clears)
     - 0
     - lines fully sent
   * - 0x400 + 0x100*q
     - quadrant q tables
     - RW
     - 0
     - see below

``dwell_shift`` written below 5 stores 5, and above 12 stores 12.
Counters are 32 bits and wrap. A write to a counter clears it.

``STATUS.error`` (from release 1.1) is set in every ``core_clk`` cycle in
which ``EVENTS_DROPPED``, ``UPDATES_LATE``, ``SATURATED`` or ``OVERRUNS``
counts up. Software that reads ``STATUS`` once per line therefore learns
that counts were lost without reading the four counters. A write to
``STATUS`` with bit 6 high clears it, and so does the core reset. A write
of bit 0 leaves ``STATUS.error``, a write of bit 6 leaves
``STATUS.core_reset``, and a write to a counter leaves ``STATUS.error`` as
it is.

``STATUS.overrun`` (from release 2.2) tells a lost line from lost counts.
An overrun is a line's drain that has not finished when its half reopens
for a new line. Every event of the new line is then dropped until that
drain ends, so the whole line is lost, whereas events at a line's edges,
late updates and saturated counts each lose a single count. An overrun has
one of three causes:

* the frame-output neighbour holds ``m_pix_tready`` low for longer than
  the drain window leaves;
* ``sync_line`` comes faster than the configured line length allows, so a
  half reopens before its previous line has closed and drained;
* lines are started during the sweep after a core reset, when no drain
  can begin until the sweep has ended.

With ``m_pix_tready`` high and a line period that the line length allows,
no setting of ``CONTROL`` overruns, so a set bit points first at the
downstream stream and the sync pulses, not at ``dwell_shift``.

The bit is set in every ``core_clk`` cycle in which ``OVERRUNS`` counts
up. A write to ``STATUS`` with bit 7 high clears it, a set in the same
cycle wins, and the core reset clears it too. A write of bit 0 or bit 6
leaves it, a write of bit 7 leaves bits 0 and 6, and a write to
``OVERRUNS`` and the register-port reset leave it as it is. Every overrun
still sets ``STATUS.error`` as well.

Quadrant tables, at offset ``0x400 + 0x100*q``:

.. list-table::
   :header-rows: 1

   * - Offset in the quadrant
     - Content
   * - ``0x10*p + 4*j`` (p 0 to 4, j 0 to 2)
     - template of position p, coefficient ``k = 4j + n`` in byte n
       (``[8n +: 8]``), signed; bytes for k above 8 read 0
   * - 0x60
     - weight entries 0 to 7, entry e in ``[4e +: 4]``
   * - 0x64
     - weight entries 8 to 15, entry e in ``[4(e-8) +: 4]``

Requests that meet
==================

Where two requests can meet on one register, table, pixel, line or port,
the outcome below holds, or the table says that the order is free. A
software rule in the table is one that the block does not check. The
last column names the bench run that tests the case (see *Top-level
testbench*).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Bench run
   * - AW, W and AR of one register in one cycle
     - The write is taken first, and the read returns the value written,
       as clamped or masked.
     - ``registers`` (``CONTROL`` and table words)
   * - Counter write (clear) and a count in one cycle
     - The clear is applied first, and the counter then holds that
       cycle's count (1 for one event, up to 16 for ``UPDATES_LATE`` and
       ``SATURATED``), so no count is lost.
     - ``registers``, which checks the value between bounds and so cannot
       tell this from a clear one cycle later
   * - ``STATUS`` write of bit 6 (clear) and an error count in one cycle
       (from release 1.1)
     - ``STATUS.error`` stays set.
     - ``registers`` (12 trials in which the last of a run of dropped
       events steps one core cycle later against the write each time,
       with the meeting found by the same trial against a clear of
       ``EVENTS_DROPPED``)
   * - Write of ``STATUS`` bit 0 or bit 6 while both sticky bits are set
       (from release 1.1)
     - Only the bit written with 1 is cleared. Writing bit 0 leaves
       ``STATUS.error``, and writing bit 6 leaves ``STATUS.core_reset``.
     - ``registers`` (both orders, and a write of all the other bits)
   * - Counter write (clear) while ``STATUS.error`` is set, or in the cycle
       of an error count (from release 1.1)
     - ``STATUS.error`` is left as it is, and the count in the clearing
       cycle sets it as usual.
     - ``registers`` (every counter written with the bit set, and
       ``EVENTS_DROPPED`` cleared in 12 trials against a run of dropped
       events)
   * - ``STATUS`` write of bit 7 (clear) and an overrun in one cycle
       (from release 2.2)
     - ``STATUS.overrun`` stays set.
     - ``registers``
   * - Write of ``STATUS`` bit 0, 6 or 7 while all three sticky bits are
       set (from release 2.2)
     - Only the bits written with 1 are cleared, and the others keep
       their values.
     - ``registers``
   * - ``OVERRUNS`` write (clear) while ``STATUS.overrun`` is set, or in
       the cycle of an overrun (from release 2.2)
     - ``STATUS.overrun`` is left as it is, and the overrun in the
       clearing cycle sets it as usual.
     - ``registers``
   * - Table word or ``CONTROL.diff_shift`` written while events of that
       quadrant are scored
     - An event uses each entry as it stands when the partition reads it,
       so an event in the partition while the write lands can use the old
       value, the new one, or old for one entry and new for another. The
       order is free. Events accepted after the write's response use the
       new value, and other quadrants' events are not affected. Software
       changes a quadrant's tables while no event of that quadrant is in
       flight, or with ``CONTROL.enable`` at 0.
     - ``collisions`` (quadrant 0 rewritten while the other quadrants'
       events are scored and quadrant 0 gets events that score alike under
       both tables)
   * - ``CONTROL.enable`` cleared while an event waits at the port
     - ``s_evt_tready`` is low before the write's response is sent. Beats
       taken until then are processed as usual. A beat offered and not
       taken stays at the port and is taken once ``CONTROL.enable`` is set
       again. Which of the beats offered during the write is the last one
       taken is free.
     - ``collisions`` (the port closed for about 600 cycles with an event
       offered every other cycle)
   * - ``CONTROL.enable`` set during the sweep after a core reset
     - The port opens when the sweep has finished.
     - ``reset_core`` (an event held at the port through the sweep)
   * - ``CONTROL.dwell_shift`` written as ``sync_line`` reaches the tracker
     - The line takes the old or the new value, and the order is free.
       A line whose pulse reaches the tracker before the write's address
       handshake takes the old value, and one whose pulse is at the pins
       after the write's response takes the new one. Software writes
       ``dwell_shift`` between lines.
     - ``lines`` (17 writes, with the ``sync_line`` one core cycle later
       against its write each time, from before the address handshake to
       after the response)
   * - ``sync_frame`` and ``sync_line`` in one cycle
     - The frame is taken first, so the line starts at pin time 0 of the
       new frame.
     - ``lines`` (single-line frames back to back)
   * - A sync pulse and an event stamped in the same pin cycle
     - The pulse is in the tracker's state before the event is looked up.
     - ``collisions`` (an event stamped in the cycle of a frame and line
       pulse and offered in that cycle), ``lines`` (events stamped in a
       line's first cycle and offered later)
   * - ``sync_line`` for a half whose previous line is still open, waiting
       to drain or draining (an overrun)
     - ``OVERRUNS`` counts it, and from release 2.2 ``STATUS.overrun``
       is set. An open old line closes at once and drains to its end, and
       events that match the new line are dropped and counted until that
       drain has finished. A ``sync_line`` in the cycle after the old
       line's last beat counts an overrun but drops no event.
     - ``drain`` (a throttled stream that forces an overrun, a pulse for
       the half of a line still open, and pulses in the cycle of the last
       beat and one and two cycles after it), ``collisions`` (an
       overrun just after a core reset)
   * - A line that closes while an earlier closed line of its half waits
       or drains
     - Every line drains, in the order of closing. Only the first waiting
       line of a half holds counts, since the later ones were overruns.
     - ``drain`` (eight lines 150 cycles apart, and ten lines behind a
       held stream)
   * - Two lines that close in one cycle (a counter close at pin time X
       and a ``sync_frame`` at pin time X - L)
     - They drain in the order they opened.
     - ``lines`` (the older closed by the frame rule, the newer by its
       counter)
   * - A line that closes during the sweep after a core reset
     - The line drains once the sweep has finished. It is empty, because
       no event is taken before then, and lines that close later drain
       after it in order.
     - ``collisions`` (an overrun that closes a line inside the sweep, and
       a line closed there by the frame rule)
   * - Updates of one word in consecutive cycles (X X X, X Y X, X idle X,
       two pixels of one word)
     - Every update accumulates exactly.
     - ``banks`` (every bank of every quadrant, idle and against a drain)
   * - Local and remote updates of one pixel that reach the bank together
     - The bank applies them one a cycle, in an order that is free. The
       count is the saturated sum in any order. ``SATURATED`` counts every
       update from the first that passes 0xFFFF, so with unequal
       increments its count can depend on the order.
     - ``banks`` (three sources into each corner beam, remote updates
       with pairs of local ones into one bank)
   * - A drain read and an update of one word
     - They cannot meet, because the drain reads only a closed half and
       updates are accepted only for open halves. An update that reaches
       a closed half is dropped and counted in ``UPDATES_LATE``.
     - ``drain`` (the worst bank contention up to a line's end with
       ``UPDATES_LATE`` at 0), ``banks`` (every bank queue filled while a
       line drains)
   * - Core reset during a register access, an event or a drain beat
     - As given under Core reset alone.
     - ``reset_core`` (the reset started in each of 64 cycles around a
       read and a write, and mid-traffic), ``stalls`` (both streams busy)
   * - Core reset while ``STATUS.error`` is set (from release 1.1)
     - ``STATUS.error`` is cleared, and reads 0 after the reset until the
       next error count.
     - ``reset_core`` (five resets, each after a dropped event, the first
       in mid-traffic)
   * - Core reset while ``STATUS.overrun`` is set (from release 2.2)
     - ``STATUS.overrun`` is cleared, and reads 0 after the reset until
       the next overrun.
     - ``reset_core``
   * - Register-port reset during a register access
     - As given under Register-port reset alone.
     - ``reset_axil`` (the reset started in each of 64 cycles around a
       read and a write, at ``axil_clk`` periods of 16.666 ns and 5 ns)
   * - Register-port reset while ``STATUS.error`` is set (from release
       1.1)
     - ``STATUS.error`` is kept.
     - ``reset_axil`` (the reset while a line drains, and the 128 resets
       around reads and writes)
   * - Register-port reset while ``STATUS.overrun`` is set (from release
       2.2)
     - ``STATUS.overrun`` is kept.
     - ``reset_axil``
   * - Both resets, in any order of assertion and release
     - As given under Minimum reset lengths.
     - ``reset_both`` (every order at minimum length, from a random start
       state)

Scan and test ports
===================

``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]`` serve
production test only. In functional use ``scan_en`` and ``test_mode`` are
low.

Partition interface (internal)
==============================

Each partition ``edu_quad`` registers every input and output next to its
pin. Handshakes are valid/ready: a transfer happens at a clock edge where
both are high.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Notes
   * - clock, reset, test
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``,
       ``scan_out[1:0]``, ``quad_id[1:0]``
     - ``quad_id`` tied at the top
   * - event in
     - ``evt_valid``, ``evt_ready``, ``evt_element[5:0]``, ``evt_amp[89:0]``,
       ``evt_pixel[6:0]``, ``evt_half``
     - ``evt_amp`` is ``s_evt_tdata[127:38]``
   * - remote update out
     - ``xo_valid``, ``xo_ready``, ``xo_dest[1:0]``, ``xo_beam[3:0]``,
       ``xo_pixel[6:0]``, ``xo_half``, ``xo_inc[4:0]``
     - ``xo_dest`` is an orthogonal neighbour quadrant, ``xo_beam`` its
       local beam
   * - remote update in
     - ``xi_valid``, ``xi_ready``, ``xi_beam[3:0]``, ``xi_pixel[6:0]``,
       ``xi_half``, ``xi_inc[4:0]``
     -
   * - drain
     - ``drn_start``, ``drn_half``, ``drn_valid``, ``drn_ready``,
       ``drn_data[63:0]``, ``drn_beam[3:0]``, ``drn_done``,
       ``line_open[1:0]``
     - ``drn_start`` pulses with ``drn_half`` at a line's close; the
       partition then sends its 512 beats in the beat order above and
       pulses ``drn_done`` when every word of the half is read and
       cleared. A bank's first drain read waits until no update of that
       half is left in its read-modify-write pipeline. ``line_open[h]`` is high while half h accepts updates.
   * - config
     - ``cfg_write``, ``cfg_read``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``
     - one-cycle pulses; ``cfg_addr`` is the byte offset in the quadrant
       tables; ``cfg_rdata`` is valid from two cycles after ``cfg_read``
       until the next ``cfg_read``
   * - status
     - ``sts_late[2:0]``, ``sts_saturate[2:0]``, ``init_done``
     - ``sts_*`` give the number of late or saturating updates in the
       cycle (0 to 4), added to the counters in the top; ``init_done`` is
       high once the sweep after reset has finished
