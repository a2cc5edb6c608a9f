===========================
Twinberry-EDU specification
===========================

Twinberry-EDU is the event deconvolution unit (EDU) of the multi-beam SEM
readout, ported from sky130 to IHP SG13G2 for a 135 MHz core clock. Every
detector event names a hit element of the 8x8 array and carries the nine
pulse amplitudes around it. The block decides which two of five candidate
beams most likely produced the event, splits one count between them and adds
the two shares into per-beam pixel lines. A closed line is streamed out while
the next one fills. One RTL builds for both kits, and only the SRAM and
clock-gate wrappers differ between them.

The ports, registers and their behaviour are fixed in *Twinberry-EDU
interface*, and this page refers to its sections rather than repeating its
tables. A measured figure names the run or document that made it, and every
other figure is marked as an estimate.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Kit
     - Clocks
   * - top
     - ``edu_top``
     - one
     - ihp-sg13g2
     - ``core_clk`` 135 MHz, ``axil_clk`` 60 MHz
   * - partition
     - ``edu_quad``
     - ``u_quad0`` to ``u_quad3``
     - ihp-sg13g2
     - ``core_clk``
   * - reference
     - ``edu_top``
     - synthesis and netlist simulation only
     - sky130
     - ``core_clk`` 85 MHz, ``axil_clk`` 60 MHz

Partition ``u_quadq`` owns quadrant q (0 NW, 1 NE, 2 SW, 3 SE) and learns
its number from ``quad_id``, which the top ties. The four partitions are one
hardened block placed four times. Beam, quadrant, bank and beam-in-bank
numbers are those of the interface page, section Numbers and naming. The
modes are ``func`` and ``shift``, and in ``shift`` both clocks run at
25 MHz.

The design has three parameters that this page refers to.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``SCORER_PRODUCTS`` (P)
     - 3 (legal 2 to 5)
     - products per candidate per cycle in the scorer
   * - ``SYNC_LATENCY`` (L)
     - 1 (one pin register)
     - cycles from the sync pins to the tracker
   * - ``CLOSE_DELAY``
     - 256
     - cycles from the end of a line's last pixel to its close

Data flow and pipeline
======================

An event is registered at the west port and passes one alignment register,
and the tracker then gives it a line half and a pixel from its timestamp.
The ingress pushes it into the event FIFO of the quadrant that owns the hit
element. That quadrant's partition scores the five candidates, keeps the
best two and weights them, and sends each of the two updates either to one
of its own banks or, through the crossbar in the top, to the neighbouring
quadrant that owns the beam. Each bank does one read-modify-write a cycle.
When a line closes, the drain reads and clears its half in all 16 banks, and
the top merges the partitions' beats onto the east stream.

A partition takes one event every ceil(9/P) cycles and the port takes at
most one a cycle, so the block rate with quadrants in rotation is
min(1, 4/ceil(9/P)) events a cycle.

.. list-table::
   :header-rows: 1

   * - P
     - Cycles per event in a partition
     - Four partitions, events a cycle
     - Block rate
   * - 2
     - 5
     - 0.8
     - 0.8, misses the rate target
   * - 3
     - 3
     - 1.33
     - 1
   * - 4
     - 3
     - 1.33
     - 1, no gain over 3
   * - 5
     - 2
     - 2
     - 1

P = 2 cannot meet the sustained rate of 990 events per 1,000 cycles that the
workload run is held to. P = 4 costs five more multipliers than P = 3 and
buys nothing, because nine products still take three passes. The design is
built with P = 3, and the choice is made from the cell counts under Size.

.. list-table:: Measured rate, P = 3
   :header-rows: 1

   * - Bench run
     - Quadrants
     - Events per 1,000 cycles
   * - ``workload``
     - in rotation
     - 1000.0
   * - ``random_quadrants``
     - uniformly random
     - 999.5

Both figures are from the testbench at commit 05d7053 (*Top-level
testbench*, section Building and running).

Latency
-------

The tracker closes every line a fixed time after its last pixel (see Line
close under bank contention), so the time from acceptance to the bank write
must be bounded. The bound is 20 cycles without contention. The table counts
clock edges after the edge that accepts the event at ``s_evt``, for the best
update of an event whose beam lies in another quadrant, at P = 3.

.. list-table:: Built pipeline, acceptance to bank write
   :header-rows: 1

   * - Stage
     - Cycles
     - Edge
   * - port register (the accepting edge)
     - 0
     - 0
   * - alignment register
     - 1
     - 1
   * - line lookup register
     - 1
     - 2
   * - event FIFO write
     - 1
     - 3
   * - FIFO output register, driving ``evt``
     - 1
     - 4
   * - partition input register
     - 1
     - 5
   * - three product passes
     - 3
     - 8
   * - final sum
     - 1
     - 9
   * - selector (compare, difference, weight lookup into the update
       register)
     - 3
     - 12
   * - remote output register, driving ``xo``
     - 1
     - 13
   * - crossbar register in the top, driving ``xi``
     - 1
     - 14
   * - destination input register
     - 1
     - 15
   * - bank queue and read issue, address sampled by the SRAM
     - 1
     - 16
   * - read data registered at the macro's pin edge
     - 1
     - 17
   * - forward, add and write
     - 1
     - 18

A local update skips the three crossbar rows. The router sends the two
updates of an event one after the other, so the second is written one cycle
after the best.

.. list-table:: Acceptance to bank write, no contention
   :header-rows: 1

   * - Best update
     - Second update
     - Best written
     - Second written
     - Last write
   * - local
     - local
     - 15
     - 16
     - 16
   * - local
     - remote
     - 15
     - 19
     - 19
   * - remote
     - local
     - 18
     - 16
     - 18
   * - remote
     - remote
     - 18
     - 19
     - 19

An event's latency is taken at its last bank write, because the tracker's
close count must cover every update that the event causes. An event with a
zero second share makes only its best write. The worst case is an event
whose second update is remote, written 19 cycles after acceptance. Release
4.0 holds this figure to 20 cycles, so the event path has one cycle to give
in all. A remote second update passes the ingress, both partitions and the
crossbar, and a register added anywhere on that path writes it at 20. A
second register writes it at 21.

The plan counted 4 cycles to the partition's input register and two for
the selector (14 cycles for a local best update and 17 for a remote one)
and held one cycle spare. The built ingress takes 5, because the alignment
register lets a sync pulse reach the tracker's state before any event
stamped at or after it is looked up (see Tracker). The selector takes 3 and
uses the spare.

Every figure in the table is measured by the project's latency check
(``make event-figures``). Its directed run offers isolated events of the
four kinds from each quadrant, and each update was written at exactly the
edge given above, on release 3.0's RTL at commit 27bc9ec with ``core_clk``
at 7.407 ns. The testbench's own isolated events all have a zero second
share and read 15 and 18. With one more register after the ingress and one
before the crossbar, the same run reads 21 and the check fails.

RTL assertions pin each segment with every stage empty. The ingress holds an
event 5 cycles from acceptance to the partition's input register. Inside the
partition the best update is written 10 cycles after the input register and
the second 11, an update reaches the ``xo`` register one cycle after the
update register, and an update from ``xi`` is written 3 cycles after the
destination's input register. The crossbar moves an update from ``xo`` to
``xi`` in one cycle. The assertions hold in every run of the testbench.
P = 2 would add two product passes and P = 5 would remove one.

Event FIFOs
-----------

There is one FIFO per quadrant, 8 entries deep, with a registered output
stage towards the partition. An entry holds the element (6 bits), the
amplitudes (90), the pixel (7) and the half (1), 104 bits in all, so the four
FIFOs store 4 x 8 x 104 = 3,328 bits. Each entry has its own clock gate,
opened only in the cycle that writes it. The ingress stalls only when the
event in its lookup register is for a quadrant whose FIFO is full, so that
event blocks the ones behind it.

With quadrants in rotation each FIFO receives an event every 4 cycles and is
served every 3, so it never fills and the stream takes one event a cycle.
With uniformly random quadrants a queue model of this head-of-line stall
gave about 0.999 events a cycle at depth 8 and 0.977 at depth 4 (estimates).
The ``random_quadrants`` bench run measures 999.5 events per 1,000 cycles at
depth 8. The depth of 4 in the first plan lost about 2% of the cycles
(*Twinberry-EDU design review*, row R3).

Scorer
------

Each candidate has P multipliers, 15 at P = 3. A product is a 10-bit unsigned
amplitude times an 8-bit signed coefficient, 18 bits signed, and products are
registered before they are summed. The largest score magnitude is
9 x 1023 x 128 = 1,178,496, below 2^21, so a 22-bit signed score never
overflows. The templates are held in flops in each partition, 5 positions of
9 coefficients of 8 bits (360 bits), and are loaded over the config bus.

Selector and weight split
-------------------------

The selector keeps the best two valid candidates, ties going to the lower
position index. The score difference, shifted right by
``CONTROL.diff_shift`` and saturated to 15, indexes the 16-entry weight
table, and an entry above 8 is taken as 8. The best beam's pixel gets
16 - w and the second's gets w, so the best increment lies between 8 and 16
and fits in 5 bits, and every event adds exactly 16 LSBs. A zero increment
makes no write. The worked example is in the interface page, section
Selection and split.

An update whose beam lies in another quadrant leaves on ``xo``. Candidates
are orthogonal neighbours, so a remote beam always lies in one of the two
quadrants next to the source, never across the diagonal. Each crossbar
output therefore arbitrates round robin between two sources. Only one
candidate of an element can fall into a given neighbour quadrant, so each
source sends at most one update an event to each neighbour, and at most 2/3
of an update a cycle arrives on any ``xi``.

Pixel banks
-----------

Each partition has four banks, each a 512x32 two-port SRAM behind the
``bank_ram`` wrapper, with reads on port A and writes on port B. A word
holds two 16-bit pixels, selected by ``pixel[0]``, at word address
{half, beam in bank[1:0], pixel[6:1]}, which is 1 + 2 + 6 = 9 bits for
512 words. So each bank holds both lines of its four beams. Counts saturate
at 0xFFFF, and the interface page (section Bank access rules) says which
updates ``SATURATED`` counts.

The read-modify-write takes one update a cycle. The read address is sampled
at edge E, the read data is registered in flops at the macro's pin edge at
E+1, and in the following cycle the logic selects the pixel, forwards, adds
and presents the word to port B, which writes it at E+2. A read at E misses
the write at E+1 and meets the write at E+2 on the same edge, which the
macro does not resolve, so that read returns undefined data. We therefore
keep the two words written on the last two edges with their 9-bit
addresses, compare both with the update's address (the newer one wins) and
select the whole word before the add (design review, row R4).

.. list-table:: Read-modify-write on one word X (edges E0 to E4)
   :header-rows: 1

   * - Sequence
     - Update
     - Read sampled
     - Written
     - Word used for the add
   * - X X X
     - first X
     - E0
     - E2
     - SRAM data
   * -
     - second X
     - E1
     - E3
     - forward of the write at E2 (the read missed it)
   * -
     - third X
     - E2
     - E4
     - forward of the write at E3, the newer of two matches
   * - X Y X
     - X
     - E0
     - E2
     - SRAM data
   * -
     - Y
     - E1
     - E3
     - SRAM data
   * -
     - X
     - E2
     - E4
     - forward of the write at E2 (the read collided with it)
   * - X idle X
     - X
     - E0
     - E2
     - SRAM data
   * -
     - X
     - E2
     - E4
     - forward of the write at E2 (the read collided with it)

Two pixels of one word behave like X X, since the whole word is forwarded
and only the selected half is changed. The forward is a 9-bit compare, a
select and a 16-bit saturating add, and it must close from registers to
port B in one cycle.

Drain slot
----------

Updates have priority at a bank, but while the drain has a word to read,
each bank gives it at least one slot in four and the update queue
back-pressures instead. Without this, the corner pattern of design review
row R8 (quadrant 0 hits at (1,1), quadrant 1 at (1,4), quadrant 2 at (4,1))
feeds bank 3 of quadrant 0 an update every cycle and the drain of a whole
line stops. The drain itself needs little. Each bank supplies one beat in 16
and a beat is two words, so at one beat a cycle the drain uses an eighth of
a bank's slots. One slot in four keeps the stream at full rate with margin
once a line's first beats have left, and updates keep at least three slots
in four. At a drain start every bank reads the two words of its first beat
together, and a bank that updates keep busy grants them in its fourth and
eighth cycles instead of its first and second. Its first beat is then ready
6 cycles after an idle bank's, so ``m_pix_tvalid`` can be low for up to 5
cycles among a line's first 16 beats (the beat ahead of it in rotation is at
least one cycle earlier). Later beats are needed only every 16 cycles at a
bank, and the stream does not stall again.

A drain read must not meet the write of an update for the half that has
just closed. An update that passed its open check is written two cycles
later, so the drain reader starts a bank's reads only once the half has been
closed at the partition for three cycles. The drain clears each word on
port B after reading it, so the half starts its next line at zero.

Tracker
-------

The sync pulses reach the tracker L cycles after the pins. When
``sync_frame`` arrives the tracker loads the time base with L, so from then
on the time base equals pin time, the same count that event timestamps use.
A ``sync_line`` that arrives when the time base reads T therefore happened
at pin time T - L, and that is the line start the tracker records. An
event's pixel is (timestamp - start) >> DWELL_SHIFT, and each line keeps the
``dwell_shift`` that was set when it opened.

The built design registers the sync pins once, so L = 1. The rule holds for
any L, and the example below uses L = 3 to keep the correction visible. Take
DWELL_SHIFT 5 (32 cycles a pixel).

.. list-table::
   :header-rows: 1

   * - Pin cycle
     - Pulse
     - Tracker cycle
     - Time base there
     - Recorded
   * - 0
     - ``sync_frame``
     - 3
     - 3 (loaded)
     - new frame, line number 0
   * - 1000
     - ``sync_line``
     - 1003
     - 1003
     - line start 1003 - 3 = 1000

Timestamps 1000 to 1031 fall in pixel 0 and 1032 begins pixel 1. Pixel 127
runs from 5064 to 5095, a timestamp of 5096 or of 999 is outside the line,
and the line closes at pin time 1000 + 4,096 + 256 = 5,352. Had the tracker
recorded the time base as it stood (1003), events stamped 1000 to 1002
would be dropped and every pixel boundary would sit three cycles late
(design review, row S1). With the built L = 1 the same line arrives at
tracker cycle 1001 and is recorded with start 1001 - 1 = 1000.

A sync pulse and an event of the same pin cycle must be seen in that order,
or an event stamped in a line's first cycle could miss the line. The sync
pins are registered once, and the tracker's state changes on the edge after
that. An event of the same pin cycle is taken into the port register on the
first of these edges and into the alignment register on the second, and is
looked up only after both. So every pulse is in the tracker's state before
any event stamped at or after it is looked up.

The half toggles at every ``sync_line`` and ``sync_frame`` never clears it,
so a frame with an odd line count cannot reopen a half that is still open or
draining (design review, row R1). Every ``sync_frame`` starts a frame, one
without a line too. A stamp above the time base then belongs to the frame
that the last pulse ended, and if that frame had no line the event is
dropped, instead of matching a line two frames back that started at the same
offset.

Closed lines wait for the drain in a queue, in the order they closed. A
stalled stream or ``sync_line`` pulses closer than the line length can leave
many closed lines of one half waiting, and only the first of them holds
counts, because an overrun keeps the later ones from taking events. Lines
open on alternating halves, so their closes alternate too, except where a
line with a smaller ``dwell_shift`` closes before the line started just
ahead of it. The queue is therefore kept as four runs, each the half of its
first line and a count of up to 65,535 lines that alternate from there, and
a close starts a new run only where it repeats the half of the close before.
A half takes updates again once no closed line of it waits or drains. A
drain that finishes in the cycle a new line of its half opens releases that
line at once. The remaining rules are in the interface
page, section Sync inputs. They cover both pulses in one cycle, a second
``sync_frame``, a line before the first frame, the half that the first line
after a core reset uses (half 0) and what ``LINE`` counts.

Drain
-----

A line closes ``CLOSE_DELAY`` cycles after its last pixel ends, on its own
counter. The top then pulses ``drn_start`` to all four partitions, each of
which sends its 512 beats in the beat order of the interface page, section
Drain stream output. The merger takes beats from the quadrants in rotation,
and each partition visits its banks in rotation, so 2,048 beats leave at one
a cycle while ``m_pix_tready`` is high, apart from up to 5 idle cycles among
the first 16 beats while updates keep a bank busy (section Drain slot). The
tracker counts a half as drained once every partition has pulsed
``drn_done`` and the line's last beat has left the port, and only then can
the half reopen for updates.

The shortest line, at DWELL_SHIFT 5, lasts 128 x 32 = 4,096 cycles. With
back-to-back lines, line n closes 4,096 + 256 cycles after its start and its
half reopens for line n+2 at 8,192 cycles.

.. list-table:: Drain window at the shortest line
   :header-rows: 1

   * - Item
     - Cycles
   * - from line n's close to line n+2's start, 8,192 - 4,096 - 256
     - 3,840
   * - close to ``drn_start`` and merger pipeline (estimate)
     - about 12
   * - left for the drain
     - about 3,830
   * - needed at one beat a cycle
     - 2,048

The drain can lose about 1,780 cycles to a low ``m_pix_tready``, almost half
the window, before the line overruns. Overruns are described under Special
cases.

Register port and crossing
--------------------------

The AXI4-Lite slave runs on ``axil_clk`` and handles one transaction at a
time. Each access crosses to the core by a four-phase handshake. The slave
raises a request, which reaches the core through two flops. The core does
the access and raises an acknowledge, which reaches the slave through two
``axil_clk`` flops. The slave then completes the response, drops the
request and starts no new crossing until it has seen the acknowledge low.
Address, write data and read result are held stable while they cross.
The request's address, data and write bit have no reset and load only at
the edge that raises the request. A register-port reset clears the request
but not them, because the core can still see the request for two edges
after that reset and copies the fields without looking at it again. The
core also notes a request that falls while its access runs. Such an access
ends without an acknowledge, so the port's next request, which may already
be up again when a long table read ends, is taken with its own fields and
never gets the old access's result. The
register file, counters and config bus all live in the core domain, and a
partition returns ``cfg_rdata`` two cycles after ``cfg_read``.

One access takes about ten ``axil_clk`` cycles, or 170 ns, including the
return to zero (estimate). Loading the tables of all four quadrants, 17
words each, and then ``CONTROL`` takes about 12 us.

The core reset reaches the slave through two ordinary ``axil_clk`` flops,
so on the slave side it is seen synchronously. The slave's ready outputs and
its state machine therefore change only on ``axil_clk`` edges, and a core
reset can never glitch them (design review, row S3). The read-data holding
register is not cleared by the core reset, so a read whose acknowledge
arrived before the reset was seen completes with its data.

Error summary
-------------

From release 1.1, ``STATUS`` bit 6 (``error``) tells software that counts
were lost since it last looked, so a poll of ``STATUS`` once a line is
enough and the four counters need only be read when the bit is set. The
bit lives in the register file beside the counters, in the core domain.

It is set in every ``core_clk`` cycle in which ``EVENTS_DROPPED``,
``UPDATES_LATE``, ``SATURATED`` or ``OVERRUNS`` counts up, which is the
cycle in which the counter's step is not zero. A ``STATUS`` write with bit 6
high clears it, and a set in the same cycle wins, so a count in the
clearing cycle still shows. It is cleared by the core reset and kept
through a register-port reset. Bit 0 and bit 6 are cleared separately, and
clearing a counter leaves bit 6 as it is. The register map and the outcome
of each meeting are in *Twinberry-EDU interface*.

Release 1.1 makes this change as an ECO on the routed release-1.0 top
(see ECO 1 below). The partition is not touched.

Overrun flag
------------

From release 2.2, ``STATUS`` bit 7 (``overrun``) tells software that a whole
line was lost. Bit 6 cannot tell that, because a drop at a line's edge or a
saturated count sets it just as an overrun does, and the readout software
polls ``STATUS`` once a line without reading the counters. The bit is the
register ``overrun_flag`` beside ``error_flag`` in the register file, in
the core domain.

It is set in every ``core_clk`` cycle in which ``OVERRUNS`` counts up, that
is in every cycle of the tracker's ``overrun`` pulse. A ``STATUS`` write
with bit 7 high clears it, and a set in the same cycle wins. The core reset
clears it. The register-port reset, a write to ``OVERRUNS`` and writes of
bits 0 and 6 leave it, and a write of bit 7 leaves bits 0 and 6. Bit 6 keeps
its meaning and is still set by every overrun. The reset value of
``STATUS`` stays 0x00000001, and no port, clock, mode, crossing or budget
changes.

Release 2.2 makes this change in metal alone on the routed release-2.1 top,
with its spare cells (see ECO 2 below).

Special cases
=============

Back-to-back single-line frames
-------------------------------

Take frames of one line each at DWELL_SHIFT 5, with ``sync_frame`` and
``sync_line`` together every 4,096 cycles. Both pulses in one cycle start
the line at pin time 0 of its frame, so every line start is 0. An event of
frame A stamped 4,095 (pixel 127) reaches the tracker up to about 24 cycles
later, after frame B's pulses have arrived. By start alone it would match
line B, the newest line that starts at or before 4,095, and the count would
land in pixel 127 of the wrong line (design review, row S5).

The frame rule fixes this. The time base equals pin time in the current
frame, and no event of the current frame can carry a timestamp later than
now. So an event whose timestamp is greater than the current time base
belongs to the previous frame.

.. list-table:: Two events seen in frame B's first cycles
   :header-rows: 1

   * - Event
     - Timestamp
     - Time base when seen
     - Frame by the rule
     - Line and pixel
   * - last event of frame A
     - 4,095
     - 20
     - previous (4,095 > 20)
     - line A, pixel 127
   * - first event of frame B
     - 5
     - 21
     - current (5 <= 21)
     - line B, pixel 0

The rule is exact while every frame lasts longer than the longest delay from
timestamp to tracker. That delay is the 16-cycle front-end allowance, a port
stall of up to 6 cycles and the port and alignment registers, about 24
cycles in all. Any frame that holds a whole line lasts at least 4,096
cycles. A frame with no line closes the line two frames back when it ends,
so it must last at least ``CLOSE_DELAY`` (256) cycles for that line's last
updates to arrive.

Line close under bank contention
--------------------------------

``CLOSE_DELAY`` must cover the slowest path from a timestamp in a line's
last cycle to the bank write, or the update arrives at a closed half and is
dropped as late. The worst case for a bank is the hit pattern that rotates
over elements (2,3), (1,4) and (4,3), one event each in quadrants 0, 1 and 2.
The quadrant 0 event can put both its updates into bank 3 of quadrant 0
(its N and S candidates, (1,3) and (3,3), share that bank), and each of the
other two sends one remote update there (to (1,3) and to (3,3)). That bank
receives four updates every three events. No bank can receive more, since
a local event puts at most two updates into one bank, each neighbour
quadrant at most one, and the diagonal quadrant none.

While a line drains, updates get three slots in four, so the bank needs
4 x 4/3 = 5.3 cycles for every three events. The three quadrants' FIFOs fill
and are served at that rate, one event each per 5.3 cycles, instead of every
3 cycles. The longest port stall is then the wait for one slot in the full
FIFO, at most 6 cycles. An event that waits at the port behind a full FIFO
has exactly 8 events ahead of it in its quadrant, so the stall is part of
the FIFO wait.

.. list-table:: Timestamp to bank write, worst case
   :header-rows: 1

   * - Part
     - Cycles
   * - front-end allowance, timestamp to port
     - 16
   * - port stall and FIFO wait, 8 events at 5.3 cycles (24 without
       contention)
     - 43
   * - pipeline, acceptance to bank write (second update of a remote
       event, built)
     - 19
   * - total
     - about 78

The first plan's 64 cycles is too short (design review, row S2). We set
``CLOSE_DELAY`` to 256, which leaves 178 cycles for the events held in the
scorer, selector, crossbar and bank queues ahead of the last event and for
the crossbar's round robin. Each of those costs at most 1.3 cycles an update
at the slow bank. The price is 192 cycles of the drain window at the
shortest line, which keeps its margin of about 1,780 cycles.

Overrun
-------

A line overruns when ``sync_line`` reopens a half whose previous line is
still open, waiting to drain or draining. ``OVERRUNS`` counts it, an old
line that is still open closes at once, the old line drains to its end, and
events for the new line are dropped and counted until that drain has
finished (interface page, section Sync inputs).

Put the other way, an overrun is a line's drain that has not finished when
its half reopens. With lines of normal length and ``m_pix_tready`` high this
cannot happen at any DWELL_SHIFT from 5 to 12 (design review, row R2). At
DWELL_SHIFT 5 a line closes 4,352 cycles after its start, has drained about
2,060 cycles later, and its half reopens at 8,192. An overrun therefore has
one of three causes:

* the frame-output neighbour holds ``m_pix_tready`` low for more than about
  1,780 cycles of the 3,830-cycle window at the shortest line;
* ``sync_line`` comes faster than the configured line length allows, so
  the line two back in the same half has not yet closed or drained;
* lines are started during the sweep after a core reset, when no drain can
  begin until the sweep has ended.

Software that sees ``STATUS.overrun`` therefore looks at the downstream
stream and the sync pulses, not at ``dwell_shift`` (design review, row M6).

Resets
------

What each reset does alone, what happens to an access in flight, and the
minimum reset lengths are in the interface page, section Clocks and resets.
In short, a core reset clears the core domain, sweeps the 16 banks for 512
cycles and leaves ``CONTROL.enable`` at 0, so no event is taken until
software has reloaded the tables and set it (design review, row R7). A
register-port reset clears only the slave and its half of the crossing,
and the core runs on.

The minimum lengths follow from the crossing. The core reset reaches the
slave through two ``axil_clk`` flops, and the slave acts on it one edge
later. One more edge covers an assertion that just misses the first flop,
so ``core_rst_n`` must stay low for 4 ``axil_clk`` cycles. In that time the
slave drops any request, so the core cannot see a stale request when it
leaves reset. The core domain itself is cleared asynchronously in 8
``core_clk`` cycles. Both counts of the minimum-length table apply, and the
longer time of the two is the minimum. For ``axil_rst_n`` the request
falls at once, passes the core's two synchronizer flops, and the core drops
its acknowledge one edge later, which is 4 ``core_clk`` cycles with the
same allowance for a missed edge. A shorter reset could let the slave raise
a new request while the core still holds the old acknowledge, and the new
access would complete without being done. On the slave side this reset acts
at once, and its 4 ``axil_clk`` cycles are margin. Both clocks must run
during a reset.

Clocks and insertion
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Source
     - Sinks
   * - ``core_clk``
     - 7.407 ns
     - 40 ns
     - north pin at the spine
     - top core logic, four partitions, 16 SRAMs
   * - ``axil_clk``
     - 16.666 ns
     - 40 ns
     - north pin at the spine
     - AXI4-Lite slave and its half of the crossing

The two clocks are asynchronous. Insertion from ``core_clk`` to every flop
and SRAM clock pin is planned as 1.5 ns in the top and 2.5 ns in the
partition, 4.0 ns in all, or 4.2 ns with the 5% derate. That leaves 0.9 ns
of the 5.1 ns limit. Skew over all of them is held to 0.7 ns, and the top's
own registers are balanced to the partitions' 4.0 ns. The ``axil_clk`` tree
is small, and we give it the same 4.0 ns mean arrival with delay at its
root, so that both clocks meet their neighbours alike.

The front-end and frame-output neighbours are built to 5.1 ns of insertion,
1.1 ns more than this block. Their registers launch and capture 1.1 ns after
ours, and a budget counted from our own mean arrival would hide this
(design review, row S4). The port constraints therefore add the difference.

* Every input's maximum delay is its budget plus 5.1 ns less the block's
  mean arrival, so the event stream's 3.3 ns becomes 4.4 ns. The setup time
  left inside is 8.333 - 4.4 - 0.25 = 3.68 ns from the pin to the port
  register.
* Every output gets a minimum delay of minus that difference, -1.1 ns. The
  neighbour samples 1.1 ns after our edge, so each output path must take at
  least that long to hold. The 75 ``core_clk`` outputs and 41 register-port
  outputs can need delay cells for it (estimate).
* Input minimum delays stay at 0 ns and output maximum delays at the
  budgets, since the later neighbour clock only helps them.

The requirements give no insertion for the scan controller that drives the
sync inputs or for the AXI4-Lite master. We take both at 5.1 ns as well,
which is the pessimistic choice for setup and for hold.

The constraints compute the difference from the block's own tree. Before
the clock tree is built they use the planned mean arrival of 4.0 ns, which
gives 1.1 ns. Once the tree exists, timing at the slow corner uses 5.1 ns
less the mean arrival measured there, since 5.1 ns is itself a slow-corner
figure. Every other corner keeps the planned 4.0 ns, which is pessimistic
at the fast corner, where our tree is shorter. No recorded run has built
the top's clock tree yet, so no measured arrival is given here.

Clock tree
----------

The ``core_clk`` trunk runs down the spine from the north pin to the die
centre and branches to the four partition clock pins, which sit in the pin
clusters near the centre, and to the top's own logic. The kit's fanout limit
of 8 binds clock nets too. A partition has 3,001 flops before scan
(*Twinberry-EDU size table*), which takes four levels of buffers below its
clock pin, since three levels reach only 8^3 = 512 sinks.

The SRAM read path is the tightest in the design. Each SRAM's two clock pins
and its 32 read-data flops, spread over 650 um of pin edge, are 34 loads, so
they hang on five sibling leaves of one parent buffer (design review, row
R9). Four leaves take eight flops each, and the fifth takes the two SRAM
pins with a smaller buffer, so that it arrives with the longer flop leaves.
The read-path budget carries 0.1 ns of skew between those leaves. It counts
the SRAM's late clock arrival against the flop's early one, less the
reconvergence credit of the tree that they share down to the parent, as the
timer does on the read path. Only the leaves' own delay and derate are
therefore in it.

.. list-table:: SRAM read path, slow corner
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.333
   * - clock to ``A_DOUT`` (6.6 ns) with the 5% derate
     - -6.93
   * - setup uncertainty
     - -0.25
   * - leaf skew between the SRAM and its read-data flops
     - -0.10
   * - read-data flop setup (estimate)
     - -0.40
   * - left for the wire from ``A_DOUT`` to the flop
     - about 0.65

Nothing may stand between ``A_DOUT`` and its flop, and the flop sits within
about 50 um of the pin, whose load limit is 64 fF. The SRAM inputs need up to
about 1.0 ns of hold at the slow corner, so hold buffers on them are
expected.

At placement, with ideal clocks, the read of bank 0 into its read-data
flops had +0.847 ns of setup slack (trial placement run). In the first
routed partition the SRAM pins shared a flop leaf, and the leaf skew counted
as above was 0.050 ns at most. The 0.12 ns recorded there also held 0.076 ns
of derate on the shared tree (partition route run). In the second routed
partition every read-data flop arrives within 0.005 ns of its SRAM, the
leaf skew is 0.020 ns at most, and the read path has +0.814 ns of setup
slack, all at the slow corner on the sign-off extraction (second partition
route run).

The first routed partition's tree has 0.93 to 1.12 ns of latency from its
clock pin, against the 2.5 ns planned. The top's tree is balanced to the
latency that the partition views give, so the block's mean arrival, and with
it the neighbour difference, is known only after the top's tree is built.

Floorplan
=========

The floorplan scripts derive every figure below from the synthesized
netlist and the macro LEF by query. The figures are those of the first full
floorplan and placement of both levels (trial placement run), with
``SCORER_PRODUCTS`` = 3.

Partition
---------

The SRAM is 685.5 x 219.8 um (150,650 um2). Two macros stand side by side on
the north edge in R0 and two on the south edge in MX, so all four pin edges
face a central band. The width is two macros with a 30 um channel between
them, 1,401.12 um. The height brings cells and macros to 53% utilization,
counted as (cells + macros) / core area, with every flop counted at the area
of its scan twin:

  (315,332 + 602,601) / 0.53 / 1,401.12 = 1,236 um, rounded up to 328 rows
  of 3.78 um = 1,239.84 um.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Plan (estimate)
     - Built
   * - core
     - 1,420 x 1,200 um
     - 1,401.12 x 1,239.84 um
   * - cells with scan flops
     - 300,000 um2
     - 315,332 um2
   * - utilization at floorplan
     - 53%
     - 52.8%
   * - utilization after placement
     -
     - 54.0%
   * - utilization after routing (second routed partition)
     -
     - 55.1%
   * - band between the macro halos (15 um)
     - about 700 um
     - 770 um

Placement adds repair buffers, which brings utilization to 54.0% at
18,157 instances. The SRAMs' Metal4 supply stripes are crossed by the
partition's Metal5 straps.

The partition's 312 pins are on its east edge, on Metal3 at 1.26 um pitch,
in the band from 10 um above its south end up. Each interface is one group,
with 6 um between groups, so the pins take 447 um of the 770 um band.

.. list-table:: Partition pin groups, east edge
   :header-rows: 1

   * - Group
     - Pins
     - From (um)
     - To (um)
   * - event in
     - 106
     - 248.55
     - 384.63
   * - remote update out
     - 21
     - 390.63
     - 419.61
   * - remote update in
     - 19
     - 425.61
     - 452.07
   * - drain and ``line_open``
     - 75
     - 458.07
     - 555.09
   * - config
     - 74
     - 561.09
     - 656.85
   * - status and ``init_done``
     - 7
     - 662.85
     - 674.19
   * - clock, reset, test, ``quad_id``
     - 10
     - 680.19
     - 695.31

Inside, the input register and scorer sit by the pins, the selector and
update router in the middle of the band, each bank's read-modify-write logic
along its macro's pin edge, and the drain reader between the banks and the
pins.

Top
---

The partitions sit in a 2 x 2 grid, mirrored so that all four pin clusters
face the die centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Place
     - Orientation
   * - ``u_quad0``
     - 0
     - NW
     - R0
   * - ``u_quad1``
     - 1
     - NE
     - MY
   * - ``u_quad2``
     - 2
     - SW
     - MX
   * - ``u_quad3``
     - 3
     - SE
     - R180

With its margins a partition is 1,405.92 x 1,247.40 um. The channel between
the upper and lower partitions is 40 um rounded down to whole rows, which
gives 37.80 um, so the core is 2 x 1,247.40 + 37.80 = 2,532.60 um tall and
the die 2,540.16 um. The spine between the partition columns takes the width
that brings the die to 1.30:1, which is 485.76 um, and the die is
3,302.40 um wide.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Plan (estimate)
     - Built
   * - die
     - 3,170 x 2,440 um
     - 3,302.40 x 2,540.16 um
   * - aspect
     - 1.30:1
     - 1.30:1
   * - spine
     - 330 um
     - 485.76 um
   * - channels
     - 40 um
     - 37.80 um

The spine came out 486 um wide, not 330 um. The partition is squarer than
the plan's estimate (1,406 x 1,247 um against 1,420 x 1,200 um), so the die
is taller, and holding the aspect ratio makes it wider too. The top's own
cells would need only 384 um at the spine's 50% utilization. The spine is
1.23 mm2 for 486,286 um2 of the top's cells with scan flops, about 40%
utilization, which leaves room for the 1,250 partition nets that converge
on it. From north to south it holds the AXI4-Lite slave and register file,
the sync registers and tracker, and at mid-height the event ingress with
its FIFOs, the crossbar and the drain merger.

The channels are plain. Soft blockages keep the placer out of them, so each
holds only the port buffers at its mouth. The west one carries the event
stream from its pins at the channel mouth straight to the spine, and the
east one carries the drain stream to its pins.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Room
   * - west, channel mouth
     - event stream
     - 130
     - 37.80 um, Metal3 and Metal5
   * - east, channel mouth
     - drain stream
     - 75
     - 37.80 um, Metal3 and Metal5
   * - north, spine
     - register port, sync, clocks and resets
     - 112
     - 466 um (10 um clear of each spine corner)
   * - south, spine
     - test
     - 20
     - 466 um

The channel is the tight spot (design review, row R10). At the flow's
horizontal track pitch of 0.42 um, the 37.80 um channel has 90 tracks on
Metal3 and 90 on Metal5, 180 in all, and the 130 event nets take 65 on
each. The derating used inside the partition (0.5 on Metal3 and 0.15 on
Metal5) would leave 121 tracks, so the router's capacity is not derated in
either channel. The mouth pins alternate between
the two layers and are spread evenly over about 80 slots a layer, 2 um
clear of the partition edges, because the pin placer bunched them at the
channel's edges. The top's global routing is checked for overflow in these
channels first. No adjusted region may cover a channel at all, because the
router takes tracks from the first and last gcell column of any adjusted
region even at an adjustment of 0, and at the mouths those gcells hold
about 26 pins each (design review, row C1). The route stage stops on any
overflow, and the routed top has none (*Second routed top, edu_top*).

Power grid and IR drop
======================

The partition grid is Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the partition's supply pins. The top's grid is
horizontal TopMetal2 straps over the whole die, joined to the partitions'
TopMetal1 and to the spine's own grid, with supply pins on TopMetal2. For
drop analysis the top is fed at its TopMetal2 strap ends on the west and
east edges.

Drops add through the hierarchy. A cell in a partition sees the top's drop
at the partition's TopMetal1 pins plus the partition's own drop to its
rail. The 3% static limit per rail is therefore split as 1.2% in the top and
1.8% in each partition, each checked at its own level. The partition gets
the larger share because its current flows through the thin Metal1 rails
and Metal5 straps, while the top carries it on TopMetal2.

Port budgets
============

Top ports
---------

The top's budgets are the requirements' figures, counted from the mean
clock arrival at the registers, with the neighbour insertion difference of
Clocks and insertion added where it applies. Minimum input delays are 0 ns.

.. list-table:: Top, functional mode (ns)
   :header-rows: 1

   * - Interface
     - Clock
     - Input maximum
     - Output maximum
     - Output minimum
   * - event stream
     - ``core_clk``
     - 3.3 + difference
     - 3.3
     - minus difference
   * - drain stream
     - ``core_clk``
     - 3.75 + difference
     - 3.75
     - minus difference
   * - scan sync
     - ``core_clk``
     - 4.6 + difference
     -
     -
   * - register port
     - ``axil_clk``
     - 8.3 + difference
     - 8.3
     - minus difference
   * - scan chains 0 to 7
     - ``core_clk``
     - 3.333
     - 3.333
     - 0
   * - scan chain 8
     - ``axil_clk``
     - 6.666
     - 6.666
     - 0

Nothing samples the scan pins in functional mode. They get 40% of their
clock's period, the share that shift mode gives the outside, so that no path
through them goes untimed.

In shift mode both clocks run at 40 ns and the tester drives and samples
every port, resets included. Each port gets 16 ns outside, 40% of the
period, which covers the scan controller's clock to output or setup and a
wire of a few millimetres across the die. That leaves 24 ns for the route
from a south pin to the first or last flop of a chain anywhere in a
partition.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - between ``core_clk`` and ``axil_clk``, both ways, both modes
     - maximum delay 8.333 ns, clock latency ignored
     - the request and acknowledge each pass two flops, and the address,
       data and read result are held while they cross, so one core period
       lets every held word settle before the synchronized handshake reads
       it
   * - between ``core_clk`` and ``axil_clk``, both ways, both modes
     - no hold check
     - the clocks are asynchronous and the synchronizers cover the crossing
   * - from ``core_rst_n`` and ``axil_rst_n``, functional mode
     - maximum delay 8.333 ns, clock latency ignored
     - bounds the wire from each pin to its synchronizer and test bypass
   * - from ``core_rst_n`` and ``axil_rst_n``, functional mode
     - no hold check
     - release passes the synchronizer, whose first stage may go
       metastable

Partition ports
---------------

Every partition port is registered next to its pin inside the partition,
and the top registers the other end too, so every path across the boundary
runs from one register to another. Both ends are balanced to the same
4.0 ns mean arrival, so the budgets need no insertion correction.

The partition's side is a clock-to-output or a buffer and setup over about
150 um, about 0.8 ns at the slow corner (estimate). The top's side is the
same plus up to about 700 um of buffered wire in the spine, about 2 ns
(estimate). We split the period as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the partition
     - Partition constraint (outside)
   * - every port but ``rst_n``, functional mode
     - 2.5 ns
     - input and output delay 5.833 ns maximum, 0 ns minimum
   * - ``rst_n``, functional mode
     - 4.333 ns
     - input delay 4.0 ns maximum, 0 ns minimum
   * - every port, shift mode
     - 12 ns
     - input and output delay 28 ns maximum (70% of 40 ns), 0 ns minimum

The synchronized reset fans out through a tree on each side of the
boundary, so it splits the period about evenly instead of taking the 2.5 ns
share. In shift mode the top keeps the same 70% share as in functional mode.
The partition's scan pins connect to the top's chain segments like any
other boundary path and have the same budgets in both modes.

Hold across the boundary depends on the skew between a top register and a
partition register, up to 0.7 ns, which the partition's own views cannot
see. It is closed in flat timing of the top with the partitions' parasitics.
These budgets are the project's own and are not locked.

Size
====

The counts below are cells of the IHP synthesis before scan, clock tree,
hold buffers and repair, which layout adds. The figures at
``SCORER_PRODUCTS`` = 3 are those of *Twinberry-EDU size table*, and the
table there splits them by instance.

Choice of P
-----------

The partition was synthesized at every legal P with the size table's script
and constraints. The plan sized the partition at 17,000 instances and asked
for the P that comes nearest.

.. list-table:: Partition cells by ``SCORER_PRODUCTS``
   :header-rows: 1

   * - P
     - Partition cells
     - Block rate, events a cycle
   * - 2
     - 13,084
     - 0.8
   * - 3
     - 15,359
     - 1
   * - 4
     - 17,347
     - 1
   * - 5
     - 19,651
     - 1

P = 4 is nearest 17,000 by count, but it adds five multipliers that buy no
rate, because nine products still take three passes. P = 2 cannot meet the
rate. So P stays at 3, and the plan's partition size is corrected to the
15,359 cells that this gives, never padded towards 17,000.

Plan against synthesis
----------------------

.. list-table:: Cells, plan (estimate) against synthesis at P = 3
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
   * - partition: scorer (15 products, sums)
     - 6,500
     - 7,633
   * - partition: templates, weight table, config bus
     - 1,800
     - 997
   * - partition: selector and update router
     - 900
     - 1,258
   * - partition: four banks with their update queues
     - 4,400
     - 2,291
   * - partition: drain reader
     - 1,200
     - 771
   * - partition: boundary buffers, status and own cells
     - 2,200
     - 2,409
   * - partition total
     - 17,000
     - 15,359
   * - top: event ingress (port and alignment registers, lookup, four
       FIFOs)
     - 3,500
     - 10,713
   * - top: tracker
     - 700
     - 828
   * - top: crossbar
     - 900
     - 682
   * - top: drain merger and stream master
     - 1,500
     - 3,102
   * - top: AXI4-Lite slave, crossing, register file, counters
     - 3,500
     - 2,230
   * - top: reset synchronizers and own cells
     - 1,900
     - 246
   * - top total, own cells
     - 12,000
     - 17,801
   * - block, four partitions and the top
     - 80,000
     - 79,237

The top's own logic is 17,801 cells against the plan's 12,000, and almost
all of the difference is the event ingress. Its four FIFOs store 3,328 bits,
which alone nearly fill the 3,500 cells that the plan gave the whole row,
before any clock gate, output register or read multiplexer. The plan's
figure for the top is corrected to 17,801 cells. The top's tree and port
buffers, which the plan counted in its last row, are added in layout.

The block comes to 4 x 15,359 + 17,801 = 79,237 cells with 16 SRAMs. After
placement and one round of repair the partition has 18,157 instances and the
top 22,827 of its own (trial placement run).

Scan and test
=============

Every flop is a scan flop. Clock gates are ``clock_gate`` wrappers
(``sg13g2_slgcp_1``) and those that synthesis infers from the same cell,
with their test enable on ``scan_en``. Chains never mix clocks and never end
on a synchronizer's first stage, and shift runs at 25 MHz.

Each partition has two chains and the top has nine. Top chain k (0 to 7)
runs through a segment of the top's core logic and then through partition
k/2, chain k%2, and chain 8 holds the ``axil_clk`` domain. The scan pins sit on
the south edge of the spine.

The chains are stitched by location in layout. Their lengths follow from
the flop counts of the size table, 3,001 in a partition and 5,968 in the
top, of which 93 are on ``axil_clk``.

.. list-table:: Chain lengths (estimates)
   :header-rows: 1

   * - Chains
     - Flops
   * - partition chain, each of two
     - about 1,500
   * - top core segment, each of eight
     - about 730
   * - top chains 0 to 7
     - about 2,230
   * - top chain 8 (``axil_clk``)
     - 93

A pattern then shifts in about 2,230 cycles, 89 us at 25 MHz.

In ``test_mode`` each synchronized reset is replaced by its pin, so the
tester controls every reset directly and no synchronizer holds a reset
during shift. This covers the core and register-port reset synchronizers,
the core reset's two-flop copy in the ``axil_clk`` domain and the
partitions' ``rst_n``. In functional use ``scan_en`` and ``test_mode`` are
low.

ECO 1
=====

Release 1.0's RTL, testbench and layout scripts stay as they are, so that
make still rebuilds the release-1.0 database. The change of release 1.1 is a
patch in ``eco/`` that make applies to a copy of the sources under
``build/eco1``, with the model, case generator and testbench changes
beside it. Synthesis of the patched copy names the new register, and the
layout change is a script on the routed release top (``make eco-finish``).
It adds the new logic, a leaf buffer on the core clock and the flop in
chain 7's top segment, all in sites that filler cells held, moves no placed
cell and routes incrementally. The ECO level ``edu_top_eco1`` has its own
sign-off configuration with the release top's limits, a ``[frozen]`` table
that starts from the release's final top, and goals of its own: no cell
moved, at most 50 logic cells added and at most 250 nets rerouted. The
sky130 reference synthesis of the patched RTL is ``edu_top_sky130_eco1``.

Compact derivative (release 2.0)
================================

Release 2.0 puts the block on a smaller outline for a readout die that has
less room for it. It is built from the sources of release 1.1, which are the
RTL with the ECO 1 patches applied to a copy, as the ECO level already
builds them. Function, ports, registers, clocks, modes, port budgets, the
insertion and skew limits, the IR-drop split and every other target are
those of release 1.1. The one deliberate departure from the requirements is
the partitions' utilization at the start of placement, 65% instead of 53%,
and with it the partition's outline, its SRAM placement and the top's
floorplan. Release 1.x keeps 53%, and ``make signoff`` still rebuilds it
with its layouts unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Built from
     - Die-area goal
   * - ``edu_quad_compact``
     - ``edu_quad``
     - patched sources, the partition's outline below
     - 1,440,000 um2
   * - ``edu_top_compact``
     - ``edu_top``
     - patched sources, four placed ``edu_quad_compact`` partitions
     - 7,100,000 um2

The die-area goals are sign-off goals of the two levels. Utilization is not
a locked figure, because the sign-off command counts the bounding box, so
the project's outline check holds each level to its own utilization target,
53% for the released levels and 65% for the compact ones (design review,
row D1). The synthesized partition is the same netlist as release 1.1's, so
every difference below comes from the floorplan.

Partition outline
-----------------

The floorplan script derives the outline from the netlist and the SRAM LEF,
as for release 1.x. Flops count at the area of their scan twins, which gives
315,462 um2 of cells, and the four SRAMs take 602,601 um2. At 65% the core
must hold

  (315,462 + 602,601) / 0.65 = 1,412,405 um2.

The top's aspect ratio asks for a partition about 1,250 um wide, and two
SRAMs side by side with their channel need 1,401 um. The four SRAMs
therefore stand in one column on the west edge, away from the pins. Bank 0
stands in R0 with its pin edge facing down, over bank 1 in MX with its pin
edge facing up, so the two share one channel. Banks 2 and 3 do the same
below them, and banks 1 and 2 stand back to back one 15 um halo apart.

The partition's shape is chosen for the top. The top's die is two
partitions and the channel high and two partitions and the spine wide,
each with margins of 2.40 um in x and 3.78 um in y. The spine is sized for
the top's own cells at 43% utilization, 487,293 um2 with scan twins in the
patched top's netlist. For a core height h the script computes

  die height = 2 (h + 7.56) + 37.80 + 7.56

  spine = 487,293 / 0.43 / (2 (h + 7.56) + 37.80)

  die width = 2 (1,412,405 / h + 4.80) + spine + 4.80

and searches for the h at which the die comes to 1.30:1. That is
h = 1,127.63 um, with a core width of 1,252.54 um and a spine of 490.97 um.
The height is then rounded up to 299 rows of 3.78 um, 1,130.22 um, and the
width that keeps the core area is rounded up to sites, 1,249.92 um. The
partition die is 1,254.72 x 1,137.78 um, 0.9% under its goal and 18.6%
smaller than release 1.1's.

.. include:: compact_tables.rst
   :start-after: .. begin partition outline
   :end-before: .. end partition outline

The SRAMs take 4 x 219.77 = 879.08 um of the core's height. Less the halo
between banks 1 and 2, 236.14 um is left for the two bank channels. The
lower one is rounded down to rows, 117.18 um, and the upper one takes the
rest, 118.96 um. Inside the halos each channel holds 22 rows across the
whole core width. These rows take both banks' read-data flops and most of
their read-modify-write logic.

.. include:: compact_tables.rst
   :start-after: .. begin sram places
   :end-before: .. end sram places

The timing-driven placer would leave a read-data flop anywhere along the
685 um of its channel. After global placement each of the 128 flops is
moved to the row beside the halo, under its own ``A_DOUT`` pin, and
legalized there. The placement stage stops if any flop then stands more
than 50 um from its pin, the reach that the read path and the pin's 64 fF
load limit allow (section Clock tree).

East of the column's halo, the logic band is 549.43 um wide and runs the
core's full height. In the placed partition the event input sits beside its
pins, the scorer fills the middle of the band, the configuration tables sit
in its north-east corner and the drain reader runs along the column's halo
between the two channels.

The 312 pins keep their groups, layer, pitch and gaps, so they take the
same 446.76 um of the east edge. In release 1.1 they started 10 um above
the foot of the band between the SRAM rows. The compact partition has no
such band, and the pins are centred on the core's height instead. Their
centre, 568.89 um above the die's south edge, lies within 0.5 um of midway
between the two bank channels, so the wires from the pins to either channel
are about equally long.

.. include:: compact_tables.rst
   :start-after: .. begin partition pins
   :end-before: .. end partition pins

Top outline
-----------

The 2 x 2 arrangement, the orientations, the spine's contents, the use of
the channels, the pin sides and the clock and power structure are those of
release 1.x, on the smaller die. The channel is again 40 um rounded down to
rows, 37.80 um, so the core is 2 x 1,137.78 + 37.80 = 2,313.36 um tall and
the die 2,320.92 um. The spine takes the larger of two widths, rounded up to
sites:

* the width that brings the die to 1.30:1,
  1.30 x 2,320.92 - 2 x 1,254.72 - 4.80 = 502.96 um,
* the width that the top's own cells need at 43%,
  487,293 / 0.43 / 2,313.36 = 489.87 um.

The spine is 503.04 um and the die 3,017.28 x 2,320.92 um, 1.4% under its
goal and 16.5% smaller than release 1.1's.

.. include:: compact_tables.rst
   :start-after: .. begin top outline
   :end-before: .. end top outline

The architecture's first estimate held the spine at release 1.1's 486 um
and came to a core of about 1,254 x 1,127 um and a die of about 3,008 x
2,314 um. The built spine is 503 um, for two reasons. The script sizes the
spine for the top's cells at 43% instead of holding it at 486 um, and the
patched top's 487,293 um2 need 490.97 um at the solved height. The core is
then rounded up to whole rows, 2.59 um above the solved height, and loses
2.62 um of width to keep its area. Each micrometre of partition height adds
2.6 um of die width at 1.30:1 and takes about 1.1 um off each partition's
width, and the spine takes up both, 12 um in all. The spine is therefore at
41.9% at the floorplan, not 43% (design review, row D3), and the die is
9 um wider and 7 um taller than the estimate. Both goals still hold.

.. include:: compact_tables.rst
   :start-after: .. begin top places
   :end-before: .. end top places

The channels are 37.80 um as in release 1.x, but shorter, since a partition
is 151 um narrower. At the horizontal pitch of 0.42 um each channel has 90
tracks on Metal3 and 90 on Metal5, and the 130 event nets take 72% of them.
The design review's 157 tracks (row D4) counted the plan's pitch of
0.48 um. The router's capacity in the channels is not derated, and no
adjusted region covers them. Two routing settings differ from release 1.1.
The spine's adjusted regions end on the 7.2 um gcell grid a gcell short of
the channels, because the channel edges fell inside gcells that the regions
had cut to two horizontal tracks, and global routing overflowed there by 9
tracks. The upright layers take one region over the spine's whole height,
because the regions' edges by the channels left rows of gcells with 3 or 4
vertical tracks where the streams turn into the event ingress. The route
stage stops on any overflow, as in release 1.x.

.. include:: compact_tables.rst
   :start-after: .. begin top pins
   :end-before: .. end top pins

The top's hold repair after global routing leaves out the clock tree's
lag. The compact tree read 0.17 ns late there, and a margin that followed
the lag padded every register for the sake of the outputs, with 5,097 hold
cells, many of them at the west channel's mouth. Without it the repair adds
166, and the drain outputs are brought to their own margin on extracted
wires, as in release 1.1 (design review, row C3).

Checks of the derivative
------------------------

The outline check holds both compact levels to 65% at the first placement,
1.30:1 and channels of 40 um or less, with the same counting as for
release 1.x. The project's own scripts for insertion (5.1 ns or less to
every flop and SRAM clock pin, 0.7 ns of skew), SRAM leaf skew, flat timing
and views against flat timing, the summed IR drop (3% per rail, 1.8% in the
partition and 1.2% in the top), scan shift through every chain and the
four-state run are repeated on the compact top, each from that level's own
layout. Hand-off views of release 2.0 are built as for release 1.1, and
release 1.1's views still build.

.. include:: compact_tables.rst
   :start-after: .. begin layout figures
   :end-before: .. end layout figures

.. list-table:: Runs of the derivative
   :header-rows: 1

   * - Run
     - Result
   * - layout of both compact levels to their final DEF, commits c45f870
       and 9f8259c (*Routed levels of the compact derivative*)
     - no global-route overflow and no router violation at either level,
       and partition setup +0.696 ns and hold +0.122 ns in the flow's own
       timing
   * - sign-off of ``edu_quad_compact`` on that partition (final DEF
       303c5029dbb6)
     - SIGNOFF PASS, 29 checks, with a die of 1,427,595 um2 against the
       goal of 1,440,000 um2, setup +0.632 ns and hold +0.089 ns
   * - sign-off of ``edu_top_compact`` (final DEF a6f5caeae288)
     - SIGNOFF PASS, 30 checks, with a die of 7,002,865 um2 against the
       goal of 7,100,000 um2, setup +0.241 ns and hold +0.095 ns
   * - the project's own scripts on the compact top, and the outline check
       on both compact levels, in the clean ``make signoff`` at fb68a1e
       (*Sign-off of release 2.0, clean run*)
     - every script passed: flat setup +0.049 ns and hold +0.079 ns,
       insertion 3.758 to 4.492 ns with 0.338 ns of skew, leaf skew
       0.028 ns, static drop 0.153% (VDD) and 0.135% (VSS), partition at
       66.5% after placement, read-data flops within 26.7 um, top at 1.30:1
       with 37.8 um channels; both compact levels SIGNOFF PASS again

Spare cells
===========

Release 2.1 is release 2.0 with spare cells in both compact levels, so that
a small functional fix can later be made in metal and vias alone, on the
routed database. Function, RTL, targets, outline, pins, SRAM places and
the partitions' places in the top are those of release 2.0, so the
integrator's abstracts and floorplan stay as they are. The spares stand in
clusters of 26 or 27 cells, each a few cells wide on adjacent rows, spread
so that every standard cell has a cluster within 250 um (Manhattan). They
add 2.2% to the partition's cell area and 2.3% to the top's, about half a
point of the partition's utilization.

Mix
---

Every cluster holds the same mix, and a cluster in a bank channel holds one
more delay cell. The mix follows from two things: the small fixes that this
design invites, and the logic functions that synthesis actually uses in the
compact netlists.

.. list-table:: Spare mix of one cluster
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_sdfrbp_1``
     - 2
     - A register or counter bit with its reset, and a second bit or a
       pipeline copy of the first. It is a scan flop with reset like every
       flop of the design, so a used spare stays in its chain. ``Q_N`` gives
       the inverted state without a gate.
   * - ``sg13g2_mux2_1``
     - 1
     - The load enable of one spare flop. The design's own registers load
       through clock gates (423 in the partition), but a spare flop sits on
       the ungated clock, so its enable must be in the data path.
   * - ``sg13g2_a22oi_1``
     - 1
     - The kind that synthesis uses most, 17.8% of the partition's logic
       cells and 31.8% of the top's: the bit slices of the read muxes,
       forward selects and FIFO outputs. It adds a leg to one such bit.
       With ``Q_N`` fed back and the two inverters it also gives the second
       spare flop a load enable, since the ``mux2`` serves only one.
   * - ``sg13g2_nand2_1``
     - 3
     - Qualifying a decode or an enable. With one input tied high it is an
       inverter, and three make a two-level AND-OR.
   * - ``sg13g2_nor2_1``
     - 3
     - The same for active-low terms and clears.
   * - ``sg13g2_inv_1``
     - 2
     - The polarity of an enable or select, and the inverted enable of the
       ``a22oi`` loop.
   * - ``sg13g2_xor2_1``
     - 1
     - The sum of a counter bit, or a select whose polarity a control bit
       flips.
   * - ``sg13g2_xnor2_1``
     - 1
     - The equality bit of a compare.
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - A new condition folded into an existing term in one cell. Together
       they are 15% of the partition's logic cells.
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - A qualifier that must keep its polarity when no inverter is left, and
       the carry of a counter bit.
   * - ``sg13g2_buf_4``
     - 1
     - Re-drives a net that a fix taps while it already has the kit's
       limit of 8 loads, or a wire to a more distant register.
   * - ``sg13g2_dlygate4sd3_1``
     - 1, and 2 in a bank-channel cluster
     - Hold at an SRAM input, see below. Elsewhere one covers an ordinary
       flop-to-flop hold miss that a fix may make.
   * - ``sg13g2_tielo``
     - 5
     - 39 inputs tied low (40 in a bank-channel cluster), at most 8 on each.
   * - ``sg13g2_tiehi``
     - 1
     - The two flops' ``RESET_B``, and the non-controlling level for an
       unused input of a used gate.

The plan's first mix had no ``a22oi``. It is added because the netlists
use it more than any other logic cell, and its four inputs fit on the five
``tielo`` cells that the cluster needs anyway. Kinds that synthesis uses
but the mix leaves out are built from two spares: ``nand2b`` and ``nor2b``
(together 9.7% of the partition's logic) from a ``nand2`` or ``nor2`` and an
inverter, ``a21o`` from an ``a21oi`` and an inverter, and the three- and
four-input gates from two 2-input gates. Clock gates get no spare, because a
fix on a gated clock would need a new clock wire, and a spare flop with a
``mux2`` does the same on the ungated tree.

The fixes below are the ones that the RTL invites. Most take two to five
spares of one cluster. A fix of the size of ECO 1 (set, clear and read-back
of one status bit, built there from 14 new gates and a flop) would tap the
existing decode nets, but the OR of its twelve error inputs alone takes
about ten spare gates, so it would use two neighbouring clusters.

.. list-table:: Small fixes and the spares they take
   :header-rows: 1
   :widths: 16 44 40

   * - Fix
     - Where it lands
     - Spares
   * - decode term
     - access decode of ``top_register_file`` (``CONTROL`` and ``STATUS``
       writes, ``counter_clear``, ``table_word``), word compares of
       ``quad_config``, ``candidate_valid`` in ``quad_selector``
     - 1 ``and2`` or ``nand2`` that qualifies an existing decode net with
       one more bit, or 1 ``a21oi`` or ``o21ai`` that adds a word to it
   * - enable
     - the table clock gate's ``write`` in ``quad_config``, ``rd_en`` and
       ``drain_grant`` in ``quad_bank``, ``bank_req`` in ``quad_drain``,
       ``start_now`` in ``top_line_tracker``
     - 1 ``inv`` (or a ``nand2`` with one input high) to invert it, 1
       ``and2``, ``or2``, ``a21oi`` or ``o21ai`` to add a condition
   * - mux select
     - the forward selects ``s2_forward_new``, ``s2_forward_old`` and
       ``s2_high`` in ``quad_bank``, ``start_half`` in
       ``top_line_tracker``, the ``dwell_shift`` clamp
     - 1 gate on the select net (``a21oi``, ``o21ai``, or ``xor2`` for
       polarity), or 1 ``mux2`` or ``a22oi`` for a new leg of one bit
   * - compare bit
     - ``sweep_addr == 511`` and ``starve == 3`` in ``quad_bank``,
       ``weight > 8`` in ``quad_selector``, the dwell bounds in
       ``top_register_file``
     - 1 ``xnor2`` for the bit and 1 ``nand2`` or ``nor2`` to merge it into
       the compare
   * - counter bit
     - ``starve`` in ``quad_bank`` (one drain slot in eight instead of
       four), ``close_count`` in ``top_line_tracker``
     - 1 ``sdfrbp``, 1 ``xor2`` for the sum, 1 ``and2`` for the carry and 1
       ``nor2`` or ``a21oi`` where it clears
   * - register bit with reset
     - a ``CONTROL`` or ``STATUS`` bit of ``top_register_file``, a field of
       the ``DIFF_SHIFT`` word in ``quad_config``, a sticky flag in
       ``quad_drain``
     - 1 ``sdfrbp`` and 1 ``mux2`` for its enable, 1 ``and2`` or ``nand2``
       to qualify the write decode, and 1 ``a21oi``, ``o21ai`` or ``a22oi``
       for its leg of the read mux
   * - hold fix at an SRAM pin
     - the ``bank_ram`` inputs of ``quad_bank``: ``A_ADDR``, ``A_MEN`` and
       ``A_REN`` from the issue logic, ``B_ADDR``, ``B_DIN``, ``B_MEN`` and
       ``B_WEN`` from stage 2
     - 1 or 2 ``dlygate4sd3_1`` in series ahead of the pin

The SRAM inputs need up to 1.2 ns of hold at the slow corner. A spare flop
through one spare gate gives about 0.4 to 0.5 ns (design review, row P4),
and a metal-only fix cannot add a cell. One ``dlygate4sd3_1`` adds 0.54 to
0.74 ns at the slow corner and 0.24 to 0.34 ns at the fast one (the kit's
views, 1 to 23 fF and input transitions up to 0.1 ns), so a fix at a pin
takes up to two in series. The bank-channel clusters stand beside the pins
and hold two, so such a fix is made within one cluster.

The next tables are generated from the compact netlists and the kit's LEF,
which holds every master of the mix.

.. include:: spare_mix.rst
   :start-after: .. begin netlist kinds
   :end-before: .. end netlist kinds

.. include:: spare_mix.rst
   :start-after: .. begin cluster
   :end-before: .. end cluster

Places and names
----------------

Clusters stand on a grid over each level's logic, at legal sites in
whitespace near each grid point. Every standard cell lies within 250 um of
a cluster, and every flop within 250 um of a cluster whose spare flops are
on its clock. In the top that distance is taken over the spine's cells, and
the channels' port buffers are left out, because a fix at a port is made at
its register in the spine (design review, row P5).

.. list-table:: Clusters
   :header-rows: 1
   :widths: 14 38 14 14 20

   * - Level
     - Region
     - Grid
     - Names
     - Clock domain
   * - partition
     - logic band, 549 x 1,130 um
     - 3 x 5
     - ``b00`` to ``b14``
     - ``core_clk``
   * - partition
     - the two bank channels, each about 688 um long beside the SRAM column
     - 2 x 1 in each
     - ``c00`` to ``c03``
     - ``core_clk``
   * - top
     - spine, 503 x 2,313 um
     - 3 x 9
     - ``s00`` to ``s26``
     - ``core_clk``
   * - top
     - at the median place of the registers behind ``s_evt_*``,
       ``m_pix_*``, ``s_axil_*`` and ``sync_*``
     - one each
     - ``ingress``, ``drain``, ``axil``, ``sync``
     - ``axil_clk`` for ``axil``, ``core_clk`` for the others

That makes 19 clusters in the partition and 31 in the top. A grid cell is
183 x 226 um in the band, 168 x 257 um in the spine and 344 um along a
channel's 22 rows, so no point of it lies more than 214 um from its centre.
The rest of the 250 um lets the insertion place a cluster in whitespace off
its grid point.

A spare is named ``spare_<cluster>_<kind>_<n>``, where the kind is the
master without ``sg13g2_`` and its drive (``sg13g2_buf_4`` gives ``buf``,
``sg13g2_dlygate4sd3_1`` gives ``dlygate4sd3``) and n counts from 0 within
the cluster and kind, for example ``spare_b07_nand2_2`` or
``spare_axil_sdfrbp_1``. Tie outputs drive the nets
``spare_<cluster>_low_<n>`` and ``spare_<cluster>_high_<n>``. Cluster names
hold no underscore, so the pattern ``spare_*`` finds every spare and its
ties.

The insertion run gives the count, area and reach of each level. Reach is
the Manhattan distance from a cell's centre to the nearest cluster, measured
on the final layout.

.. list-table:: Spares per level, from *Spare insertion in the compact levels*
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flops
     - Area (um2)
     - Reach (um)
     - Flops to a spare flop of their clock (um)
   * - ``edu_quad_compact``
     - 19
     - 498
     - 38
     - 6,925.6
     - 216.2
     - 209.0
   * - ``edu_top_compact``
     - 31
     - 806
     - 62
     - 11,193.0
     - 204.4 (spine)
     - 201.8 (``core_clk``), 212.5 (``axil_clk``)

The spares are 2.2% of the partition's 315,462 um2 of cells and 2.3% of the
top's 487,293 um2. With them the partition places at 67.0%, against 66.5%
without.

Ties, clocks and scan
---------------------

Every input of a logic spare is tied low through its cluster's ``tielo``
cells and its output is left open. A ``tielo`` or ``tiehi`` drives at most
8 inputs, the kit's fanout limit, which the sign-off electrical check
applies to tie nets too (design review, row P1). Logic spares and ties are
``dont_touch``, so repair and resizing leave them alone.

A spare flop has ``D`` on a low net and ``RESET_B`` on a high net, so it
holds 0. Its ``CLK`` is on its cluster's domain, an ordinary sink of the
clock tree, so a used spare needs no clock wire and the tree's insertion,
skew and power already include it. The flops of the ``axil`` cluster are on
``axil_clk`` and every other spare flop is on ``core_clk`` (design review,
row P3). The spare flops get ``dont_touch`` only once the tree is built,
because scan stitching and the tree connect their pins, and the database
refuses to connect a pin of a ``dont_touch`` instance.

Spare flops are stitched into their own domain's chains in placement order,
like the other flops: ``SCE`` on ``scan_en``, ``SCD`` from the chain's
previous flop, ``Q`` to the next one's ``SCD``. A spare never follows a
synchronizer's first stage. Chain counts and scan ports stay as in section
Scan and test, and the chains grow by the spare flops. Chain 8 takes the two
of the ``axil`` cluster and ends on ``spare_axil_sdfrbp_1``.

The spares are inserted after the first global placement, ahead of scan
stitching. Each cluster takes the box, up to 40 um off its grid point in x
and in y, that covers the least placed cell area. Its cells go straight
onto legal sites there as FIXED, since ``dont_touch`` does not stop the
detailed placer (design review, row P2), and the incremental placement, the
repairs and the legalizer work around them. From then on no stage removes,
resizes or moves them, so the placement DEF is the reference for their
masters and places.

Using a spare
-------------

A fix takes the cells it needs from the nearest cluster whose domain
matches, and from a neighbouring one if the first runs short. On the routed
database it then:

1. Detaches the inputs it uses from their tie nets, which only lowers
   those nets' loads.
2. Connects the spares' inputs and outputs to the fix's nets. An unused
   input of a used gate goes to its non-controlling level, for example
   ``B1`` of an ``o21ai`` to the high net, while an unused pair of an
   ``a22oi`` stays low.
3. Routes the new connections on Metal1 to Metal4 and Via1 to Via3. An
   existing net that gains a load keeps its wiring on every layer, and only
   the new branch is routed, from the new pin to the net's nearest pin or
   wire, then merged into the net. New nets and the tie nets that a fix
   empties are routed whole, because ties and spare pins sit on the lower
   layers.

No cell is added, moved, resized or removed, so the base layers stay as
they are. The masks from Via4 up (Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2) are held as well, so a fix changes no shape on them. Many
tapped nets are spine nets wired partly on Metal5 or TopMetal1, and ripping
one up to route it again would remove those shapes (design review, row M1).
A used spare flop keeps its clock, which is already on its domain's tree,
and its place in the scan chain. ``D`` takes the new logic and ``RESET_B``
stays high or moves to the domain's reset. A tapped net that already drives
8 loads is split with the cluster's ``buf_4``. Where a fix drives an SRAM
input, one or two of the channel cluster's ``dlygate4sd3_1`` go in series
ahead of the pin, and the fix's timing is checked at both corners before
the database is released.

ECO 2 (release 2.2)
===================

Release 2.2 adds ``STATUS.overrun`` (see Overrun flag) as the first use of
the spares, a metal-only change on the routed release-2.1 top. Its sources
are a patch set of their own in ``eco/eco2/``: the RTL patch, the model and
testbench patches, and the cases that the copy's generator writes, kept as
``cases.patch`` against the cases of the ECO 1 copy. ``make eco2-src``
copies the patched ECO 1 sources to ``build/eco2/src``, applies the patches
there without fuzz, regenerates the cases and stops when they differ from
``cases.patch`` (``make eco2-cases`` writes it again). The ECO 1 rule names
its own three patches one by one, so no ECO 2 patch reaches the ECO 1 copy,
from which ``edu_top_eco1`` and both compact levels build, and the compact
top still rebuilds to its release-2.1 layout (design review, row M2).

The RTL patch adds one flop and its next-state logic in
``top_register_file``, in the style of ECO 1's ``error_flag``, so that it
maps by hand onto one spare ``sdfrbp_1`` on ``core_clk`` and about ten
logic spares. ``make synth-eco2`` synthesizes the patched top for
``equiv``, and ``make synth-eco2-sky130`` the sky130 reference. The
partition is not changed, and its database, views and GDS are those of
release 2.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Starts from
   * - ``edu_top_compact_eco2``
     - ``signoff/edu_top_compact_eco2.toml``
     - the routed release-2.1 top and its four ``edu_quad_compact``
       partitions
   * - ``edu_top_sky130_eco2``
     - ``signoff/edu_top_sky130_eco2.toml``
     - the ECO 2 sources, synthesis only

The ``[frozen]`` table of ``edu_top_compact_eco2`` starts from the routed
release-2.1 top and keeps its base layers, placement, clock tree, pins, pin
order and outline. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are held, so new wiring stays on Metal1 to Metal4 and Via1 to Via3. Its
goals allow no cell added, removed, resized or moved, and no more nets
rerouted than the change table lists.


Low-power spin (release 3.0)
============================

Release 3.0 is the compact derivative with the function of release 2.2 and
less power. It is a drop-in for release 2.2: the outline, core, pins, SRAM
places and partition places are release 2.0's, so both LEF files stay the
same, and the spare clusters are release 2.1's. Cells, placement, the clock
tree and routing are new.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Configuration
     - Starts from
   * - ``edu_quad_lp``
     - ``edu_quad``
     - ``signoff/edu_quad_lp.toml``
     - ``rtl/``, layout ``quad_lp``
   * - ``edu_top_lp``
     - ``edu_top``
     - ``signoff/edu_top_lp.toml``
     - ``rtl/``, layout ``top_lp`` with four placed ``edu_quad_lp``
   * - ``edu_top_sky130_lp``
     - ``edu_top``
     - ``signoff/edu_top_sky130_lp.toml``
     - ``rtl/``, synthesis only

Sources
-------

``rtl/`` holds ECO 1 and ECO 2 folded in, byte for byte the ``rtl/`` of
the ECO 2 copy that release 2.2 builds (``make fold-compare``). The testbench,
model and cases stay those of release 2.2: the ECO copies take ``tb/``,
``model/`` and ``tests/`` and apply only the bench, model and cases patches
of ECO 1 and then ECO 2, so release 3.0 is checked by exactly release 2.2's
testbench and model, and its power is taken on the same workload run.
Releases 1.0 to 2.2 are built from their own commits.

Power
-----

Power is the sign-off figure of the ``workload`` run with no cases, over its
steady window, in the functional mode at the typical corner, as the locked
limits of both IHP levels fix it. The top counts each partition at its own
run's total, so the chip's figure is the top's cells plus four times the
partition's run. Release 2.2 draws 111.4 mW, and the spin's goal is 100.0 mW
or less.

The breakdown of release 2.2 (run record *Power of release 2.2 by unit and
group*) showed three causes that the RTL could remove without a change of
function.

.. list-table::
   :header-rows: 1

   * - Cause in release 2.2
     - Change in release 3.0
   * - The looked-up event went to all four queues on one register, so
       every event toggled the data pins of all 3,328 entry flops, 8.0 mW
       although the entries are gated.
     - Each queue has its own gated copy of the entry, loaded only for an
       event that it will take. ``align_data`` loads only with an event.
   * - Enable registers with an asynchronous reset stay multiplexers in
       synthesis, so 2,481 bits of the top were clocked every cycle
       (13.6 mW), the skid buffers' data and the queues' output registers
       the widest of them.
     - ``main_data``, ``spare_data`` and each queue's ``out_data`` sit
       behind a ``clock_gate`` of their own, opened exactly in the cycles
       in which they loaded before.
   * - The bank pipeline's operand and forward registers loaded every
       cycle, while their stage is valid 16.5% of the time (368 bits a
       partition).
     - They load only with a valid operation, ``written_2`` in the cycle
       after a write (``written_1_loaded``), and synthesis gates them.

Every new gate has its test enable on ``scan_en``, and the chains keep their
count and ports. No logic enters the path from an SRAM's ``DOUT`` to its
read-data flop or the bank forward: the read-data flops stay clocked every
cycle.

Clock and outline
-----------------

The port budgets carry a lag of 5.1 ns less the mean ``core_clk`` arrival,
4.158 ns at the slow corner in release 2.2. The spin holds the mean within
0.05 ns of it, so the port timing that the integrator sees does not move.
The root delay cells supply about 2.4 ns of that arrival and are kept, so
tree savings are counted below the root (design review, row L5).

Both levels read the die, core, SRAM places, pins and partition places from
release 2.0's committed outline tables, not from the netlist, since one
site of core width is about 350 um2 of cells and a dozen cells more or fewer
would move the outline (design review, row L3). Utilization is then a
result, reported beside release 2.1's 65.0% at floorplan and 67.0% placed.


Faster speed grade (release 4.0)
================================

Release 4.0 is release 3.0 at a ``core_clk`` period of 7.407 ns (135 MHz)
against 8.333 ns, so the block takes 1.125 times the events per second. The
function is release 2.2's, judged by its locked testbench and model, and the
RTL is release 3.0's without a change. The outline, core, pins, SRAM places
and partition places are release 2.0's, so both LEF files stay the same, and
the spare clusters keep release 2.1's mix and grid. ``axil_clk`` stays at
60 MHz and scan shift at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Configuration
     - Starts from
   * - ``edu_quad_hs``
     - ``edu_quad``
     - ``signoff/edu_quad_hs.toml``
     - ``rtl/``, layout ``quad_hs``
   * - ``edu_top_hs``
     - ``edu_top``
     - ``signoff/edu_top_hs.toml``
     - ``rtl/``, layout ``top_hs`` with four placed ``edu_quad_hs``
   * - ``edu_top_sky130_hs``
     - ``edu_top``
     - ``signoff/edu_top_sky130_hs.toml``
     - ``rtl/`` at 85 MHz, synthesis only

Constraints
-----------

Every ``core_clk`` figure that is a share of the cycle comes from one
period. Each SDC sets ``core_period`` once and derives the rest from it, and
``scripts/write_configs.py`` writes the three configurations from the
period in each level's locked limits and fails when an SDC states another
(design review, row G4).

.. list-table:: Figures derived from the period, at 7.407 ns
   :header-rows: 1

   * - Figure
     - Rule
     - 8.333 ns
     - 7.407 ns
   * - partition ports, outside
     - period less 2.5 ns
     - 5.833
     - 4.907
   * - partition reset, outside
     - 48% of the period
     - 4.0
     - 3.555
   * - scan pins in the functional mode
     - 40% of the period
     - 3.333
     - 2.963
   * - crossing and reset bounds
     - one period
     - 8.333
     - 7.407

The port budgets of the top stay the requirements' figures in ns, since
they stand for the neighbours' own delay and the wire across the die: 3.3 ns
for the event stream, 3.75 ns for the drain, 4.6 ns for scan sync and 8.3 ns
for the register port (design review, row G1). The lag of 5.1 ns less the
mean ``core_clk`` arrival is added as before. A scan-sync input then has
7.407 - 0.25 - 4.6 - 0.942 = 1.615 ns from its pin to its first flop.

The lag is measured at the slow corner. At the other corners the SDC used a
planned arrival of 4.0 ns from release 1.x, so the fast corner asked every
output to hold 1.1 ns past the mean arrival. Since release 3.0 the tree is
held to a mean of 4.158 ns (design review, row L5), and the integrator is
given a lag of 0.942 ns, so that is now the planned arrival of ``core_clk``
and every corner asks the same lag. The drain outputs need it: their hold
is bought with cell delay, which costs about 2.75 times as much at the slow
corner, where the fixed 3.75 ns budget leaves 3.407 ns from the mean
arrival to the pin. ``axil_clk`` keeps its planned 4.0 ns.

Timing at the shorter period
----------------------------

The run record *Release 3.0's layouts at 7.407 ns* times release 3.0's
routed layouts with these constraints. The partition missed by 0.117 ns,
all of it in the 128 SRAM reads but for three scorer paths at -0.021 ns.
The top missed by 0.505 ns and flat timing by 0.618 ns, in the drain
outputs and ``s_evt_tready``, whose delay is mostly the hold cells of the
fast corner. Every register-to-register path of the top kept +0.347 ns, and
the inputs +0.024 ns. Release 4.0 closes them as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Change
   * - SRAM read, all 16 banks
     - the read-data flops are clocked later than their SRAM by a planned
       offset (Read-path clock offset, below)
   * - scorer, three paths
     - none: the partition's repair closes them at the new period
   * - drain outputs and ``s_evt_tready``
     - the planned arrival of the other corners (above), and the drain
       outputs padded to 0.10 ns of hold on extracted wires instead of
       0.18 ns
   * - the top's routes
     - the spine's adjusted regions stop short of the channels and the die's
       edges (run record *Layout of the speed grade, first runs*)

No RTL change was needed, so the function proofs of release 3.0's changes
stand as they are and the latency stays as the table under Latency gives
it: 19 cycles at worst to the last bank write of an isolated event, inside
the 20 that release 4.0 allows. A register slice at the east mouth was
tried as a placement fence and left out, since it crowded the channel past
its tracks and does not widen the outputs' hold window.

Read-path clock offset
----------------------

At a period of 7.407 ns the SRAM read cannot close with its read-data flop
clocked together with the SRAM. In release 3.0's partition, timed with the
release 4.0 constraints on its sign-off extraction, clock to ``A_DOUT`` is
6.93 ns at the slow corner with the derate, the scan flop's setup is 0.32 ns
and the wire between pin and flop takes under 1 ps. The read misses by 0.115
to 0.117 ns in all four banks, and nothing may enter the path. We therefore
clock each bank's 32 read-data flops later than the SRAM's clock pins by a
planned offset. The read gains it, and the paths out of the flops pay for it:
the forward and add into port B (``B_DIN``), the forward register
``written_1`` and the saturation flag ``sts_saturate``. The offset window
below replaces the 0.1 ns bound between an SRAM's leaf and its flop leaves
given under *Clock tree*.

The offset of a read-data flop is its late clock arrival less the late
arrival at its SRAM's ``A_CLK``, at one corner. Both hang below the bank's
parent buffer, so the tree above the parent cancels. For example, in the
first speed-grade partition bank 0's ``A_CLK`` arrives at 1.104 ns at the
slow corner and its flops at 1.552 to 1.565 ns, which are offsets of 0.448 to
0.461 ns. With the 5% derates the read sees the flop's early arrival, so it
gains 0.95/1.05 = 0.905 ns of slack for each ns of offset, and so does hold
of a path that the flop launches. Setup of a path that the flop launches, and
hold of a path that it captures, lose the whole offset.

.. list-table:: Budgets of the read-data flops in release 3.0 at 7.407 ns, worst bank, ns (run record *Read-path clock offset, first partition*)
   :header-rows: 1

   * - Budget
     - Slow
     - Typical
     - Fast
   * - setup of the read
     - -0.117
     - 2.832
     - 4.501
   * - hold of the read
     - 6.318
     - 3.751
     - 2.277
   * - setup out of the flops, into ``sts_saturate`` (``written_1`` 1.039 and
       ``B_DIN`` 1.988 at the slow corner)
     - 0.999
     - 3.367
     - 4.734
   * - hold out of the flops, into ``B_DIN``
     - 0.328
     - 0.177
     - 0.096
   * - hold into the flops from the scan chain
     - 0.586
     - 0.350
     - 0.213
   * - latest read-data flop less earliest sink in the flat top, late
       arrivals
     - 0.069
     - 0.038
     - 0.035

Release 3.0's offsets lie within 0.01 ns of zero at every corner. The shift
mode times the same hold paths with the same slack, and its setup at 40 ns is
nowhere near binding, so the functional mode sets every bound. Setup keeps
the level's goal of 0.15 ns at the slow corner and zero elsewhere, and hold
keeps zero on top of its 0.05 ns of uncertainty.

* The read's setup sets the lowest offset at the slow corner,
  (0.15 + 0.117) / 0.905 = 0.30 ns.
* At the typical and fast corners the read has ample room, and hold of the
  forward into ``B_DIN`` sets the lowest offset instead. An offset below
  zero launches the forward early, so it may go down to 0.177 / 0.905 below
  zero at the typical corner and 0.096 / 0.905 below release 3.0's 0.009 ns
  at the fast one.
* The 0.7 ns skew over every flop and SRAM clock pin sets the highest
  offset. The read-data flops were among the earliest sinks of release 3.0's
  flat top, so at the slow corner they may move 0.7 - 0.069 = 0.63 ns. The
  latest flop then arrives at 4.88 ns, under the 5.1 ns insertion limit.
* Setup out of the flops would allow 0.999 - 0.15 = 0.85 ns at the slow
  corner, and hold of the read 2.27 ns at the fast one. Neither binds.

.. list-table:: Offset window, ns, rounded inwards to 0.01 ns
   :header-rows: 1

   * - Corner
     - Lowest
     - Set by
     - Highest
     - Set by
   * - slow (``slow_1p08V_125C``)
     - 0.30
     - setup of the read
     - 0.63
     - skew
   * - typical (``typ_1p20V_25C``)
     - -0.19
     - hold into ``B_DIN``
     - 0.66
     - skew
   * - fast (``fast_1p32V_m40C``)
     - -0.09
     - hold into ``B_DIN``
     - 0.66
     - skew

The scan chain enters each bank's read-data flops from ordinary flops, in
release 3.0 from ``written_2`` with 0.213 ns of hold at the fast corner. The
offset comes off that one for one. A scan input, unlike ``A_DOUT``, may take
hold delay, so this budget is left to the flow's hold repair and does not
narrow the window. The planned offset stays under it at every corner on
release 3.0's figures.

We plan 0.45 ns at the slow corner, near the middle of its window. That
leaves about 0.29 ns on the read and 0.55 ns on the saturation flag path, and
the same cells give about 0.29 ns at the typical corner and 0.19 ns at the
fast one. The clock stage puts two ``sg13g2_dlygate4sd1_1`` between each flop
leaf buffer and its parent's trunk. It adds cells until the mean offset,
read on placement parasitics before the tree is built, is nearest the plan
(``SRAM_READ_OFFSET``). The leaf buffers still drive their eight flops, so
the clock-pin slew is that of the leaves (35 ps at the typical corner), and
each delay cell drives one input. The SRAM's own leaf is unchanged.

The read offset check (``make partition-leaf-skew``) reads the final layout
on the sign-off extraction of each corner. It fails when a read-data flop's
offset lies outside its corner's window, when a flop shares no clock buffer
with its SRAM, when a bank has other than 32 read-data flops, and when the
settings give no window for a corner. ``make partition-leaf-skew-bad`` shows
it failing on a flop leaf made late (1.064 ns at the slow corner) and on an
SRAM leaf made late (-0.056 ns).

.. list-table:: Read setup at the slow corner and offsets of the first speed-grade partition, ns (run record *Read-path clock offset, first partition*)
   :header-rows: 1

   * - Bank
     - Read, release 3.0
     - Read, no offset
     - Read, with offset
     - Offset, slow
     - Offset, typical
     - Offset, fast
   * - 0
     - -0.116
     - -0.115
     - 0.294
     - 0.448 to 0.461
     - 0.280 to 0.288
     - 0.187 to 0.191
   * - 1
     - -0.117
     - -0.112
     - 0.306
     - 0.459 to 0.491
     - 0.286 to 0.304
     - 0.190 to 0.200
   * - 2
     - -0.116
     - -0.112
     - 0.295
     - 0.448 to 0.460
     - 0.280 to 0.288
     - 0.186 to 0.192
   * - 3
     - -0.115
     - -0.122
     - 0.301
     - 0.455 to 0.467
     - 0.284 to 0.292
     - 0.189 to 0.194

On release 4.0's top, built from this partition, flat insertion runs from
3.460 to 4.440 ns at the slow corner with 0.616 ns of skew, inside the
mission's 0.7 ns, and every bank's offset stays inside its window at all
three corners on the sign-off extraction: 0.448 to 0.491 ns at the slow
corner and 0.186 to 0.200 ns at the fast one (*Sign-off of release 4.0,
clean run*). The offset spends most of the skew bound, so a later change
that adds skew elsewhere has about 0.08 ns left.


Flat timing and its reference (release 4.1)
===========================================

Flat timing times the top with the four partitions' netlists and sign-off's
extraction of each, every mode and corner, and must show no negative setup
or hold slack. It counts every port budget from the same reference as the
integrator does. Under *Clocks and insertion* the budgets count from the mean
``core_clk`` arrival at the top's own registers, held within 0.05 ns of
4.158 ns at the slow corner, with the neighbours' lag of 5.1 ns less that
mean at the slow corner and 0.942 ns at the others.

The committed SDC resolves that reference in the session that reads it
(``at_mean_arrival`` and ``insertion_lag``), over the registers that the
session can see. Sign-off times the top on the partitions' views, so it sees
the top's 6,249 registers. Flat, it sees all 18,461, and their mean arrival
at the slow corner is 0.24 ns earlier, because a partition's registers hang
below its own tree. Release 4.0's flat timing therefore counted the drain
outputs from a partition register whose early arrival lay 0.66 ns before the
top's reference, and read -0.308 ns where sign-off read +0.114 ns on the same
path (run record *Flat timing against the top's sign-off*).

So the reference is resolved once for each mode and corner, on the top with
the partitions' views as sign-off resolves it, and written into an SDC of
numbers by the hand-off's own SDC writer (the register, its early and late
arrival and the lag, with the register named in a comment). Flat timing reads
that SDC, and so does the hand-off, whose SDC files are the integrator's. The
check fails where the reference lies inside a partition, where the slow
corner's mean is more than 0.05 ns from 4.158 ns, where a lag is not the one
given above, and where the session read another SDC than the resolved one.

The partitions' timing views are written from sign-off's extraction of the
partition, the same SPEF that flat timing and the hand-off read. Views on the
router's own extraction gave the scan outputs' clock-to-output arcs 0.04 to
0.05 ns less than flat timing, most of it on the partition's clock tree, and
the hand-off's read-back holds a view to within 0.05 ns of flat. The
partition is therefore signed off before its views are written, and the top
is laid out and signed off on them.

Area recovery (release 5.0)
===========================

Release 5.0 is release 4.1 on a smaller die, for a readout die that has
less room. The RTL, both netlists, the clocks, modes, port budgets and their
reference, the SRAMs, the scan chains, the spare mix, the power goal and the
event rate are release 4.1's, and release 2.2's testbench and model judge it
unchanged. The outline, the SRAM and partition places, the pins' places
along their edges, both LEF files and every view change. The partitions'
utilization is again the one deliberate departure from the requirements,
now a result of the outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Built from
     - Die-area goal
   * - ``edu_quad_dense``
     - ``edu_quad``
     - release 4.1's netlist, the outline below
     - 1,300,000 um2
   * - ``edu_top_dense``
     - ``edu_top``
     - release 4.1's netlist, four placed ``edu_quad_dense`` partitions
     - 6,300,000 um2

``make signoff`` builds release 4.1's three levels unchanged and then these
two. The sky130 reference stays ``edu_top_sky130_hs``, since the RTL is the
same.

What bounds the die
-------------------

The top is two partitions and the 37.80 um channel high, and its width
follows at 1.30:1, so the partition's height sets the die. The partition's
height is its SRAM column: four macros of 219.77 um (879.08 um), the halo
between banks 1 and 2, and the two bank channels. In release 4.1 the
channels were 117.18 and 118.96 um, 299 core rows in all. Each row taken out
of the column takes 7.56 um off the die's height, 9.83 um off its width and
about 44,000 um2 off the die. Utilization alone moves nothing, because the
band beside the column is only as tall as the column.

At 1.30:1 with release 4.1's spine, a core of 283 rows gives a die of
6,291,534 um2 and 284 rows one of 6,334,346 um2, so the goal allows 283 rows
at most (design review, row A2).

Bank channels
-------------

The analysis of release 4.1's layouts (run record *Area analysis of release
4.1 before the area recovery*) sets what a channel must hold. Each channel
holds about 33,000 um2 of routed cells: both banks' logic with their
read-data flops, forward copies and the SRAM's tie cells (two thirds of
it), the drain reader, some of the partition's own logic, and the tree,
hold, repair and spare cells. That is 57% of its 22 rows between 15 um
halos. The SRAM's 376 signal pins are all on the edge that faces the
channel, on Metal2, and 97% of their access wiring turns into the channel
within 5 um of the SRAM edge. No strap needs the halo.

We give every SRAM edge a halo of 10 um instead of 15 um. On the pin edges
that is twice the depth within which 97% of the access wiring turns, and
only 1 to 10 of a bank's 373 pin nets went deeper than 10 um in release
4.1. The edge away from the pins, between banks 1 and 2 and toward the
band, takes the same halo, so the rows are cut by one rule. Each channel
then holds 18 rows between its halos:

  18 x 3.78 = 68.04 um of rows, 48,002 um2 from the core's west edge to
  the column's east halo,

which the channel content fills to about 70%. The floorplan script stacks
the column from the core's foot. Bank 3 stands on the foot in MX, the lower
channel's rows start on the first row edge above its halo, bank 2 stands a
halo above the channel's last row, bank 1 a halo above bank 2, the upper
channel's rows start on the first row edge above bank 1's halo, and bank 0
stands under the core's head in R0. The column stands one halo east of the
core's west edge, so the nets between the two channels' west ends have
upright tracks beside the SRAMs. Without that gap the first routed
partitions sent them round through the band, and one of 2.1 mm on a
``buf_2`` read 1.04 ns of slew at sign-off against 1 ns. The core is the column rounded up to
whole rows, 283 rows (1,069.74 um). From SRAM edge to SRAM edge the lower
channel is 88.85 um and the upper 91.81 um, since bank 0 takes the rounding
to the core's head.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.1
     - Release 5.0
   * - halo on every SRAM edge
     - 15 um
     - 10 um
   * - lower channel, SRAM edge to SRAM edge
     - 117.18 um, 22 rows
     - 88.85 um, 18 rows
   * - upper channel, SRAM edge to SRAM edge
     - 118.96 um, 22 rows
     - 91.81 um, 18 rows
   * - core rows
     - 299 (1,130.22 um)
     - 283 (1,069.74 um)
   * - partition core
     - 1,249.92 x 1,130.22 um
     - 1,171.20 x 1,069.74 um
   * - band beside the column
     - 549.43 um
     - 465.71 um
   * - partition die
     - 1,254.72 x 1,137.78 um, 1,427,595 um2
     - 1,176.00 x 1,077.30 um, 1,266,905 um2
   * - top die
     - 3,017.28 x 2,320.92 um, 7,002,865 um2
     - 2,859.84 x 2,199.96 um, 6,291,534 um2

The bank logic stays beside its macro. Its read path and forward already
cross no band (+0.294 and +1.506 ns at the slow corner in release 4.1), the
drain reader's crossings have 3.7 ns or more wherever it stands, and no bank
register was moved to the band, so no path gains a round trip.

Outline and its tables
----------------------

The partition's die is the core and margins of 2.40 um in x and 3.78 um in
y. The top's die is two partition dies and the channel high,
2 x 1,077.30 + 37.80 + 7.56 = 2,199.96 um. Its width at 1.30:1, less
release 4.1's spine of 503.04 um and the margins, is split between the two
partitions and rounded down to sites, which gives a partition die 1,176.00 um
wide and a top 2,859.84 um wide (1.29996:1). The spine keeps release 4.1's
width, because its laid-out cells would reach 58% in a narrower one.

The pins keep their order, sides, layers, pitch and groups, and move along
their edges by whole tracks: the partition's group stays centred on its
core's height (30.24 um lower), the top's event and drain pins stay centred
on the channel between the partitions (60.48 um lower), and its north and
south pins on the spine (78.72 um west). Partitions stand at the core's
corners in release 4.1's orientations.

``make outline-5.0`` runs ``scripts/dense_outline.py`` with the settings in
``flow/dense.mk`` and writes the derivative's own tables under
``doc/outline_5.0``: die and core, SRAM and partition places with their
halos, every signal pin, the pin order along each edge and the partition's
abstract. Both levels' floorplans read them, as release 4.1's read release
2.0's. Supply pins come from the power grid and are not in the tables. The
script stops when either die exceeds its goal; ``make outline-5.0-bad``
shows it stopping on a lower channel one row taller (284 rows, 6,334,346
um2). CI checks that the committed tables are the ones that the script
writes.

Placement and routing
---------------------

Counted on the rows outside the halos, as the placer counts them (design
review, row A3), the dense partition has 594,192 um2 of rows: 498,189 um2
in the band and 48,002 um2 in each channel. The cells that placement starts
with, 325,774 um2 with the spares, fill 55% of them, against 43% in release
4.1, and the routed cells 61%. The placement density is 0.60. At 0.65 the
placer packed the band's middle to the limit beside empty corners, and the
first global route ended a track over at two gcells there.

The channels are 18 rows between their halos against 22 and carry the same
wires east on Metal3 and Metal5. With release 4.1's derating of 0.5 on
Metal3, the lower channel ended a track over, and wires that found it full
crossed the SRAM on Metal5 and came down the column's west edge, where the
few upright tracks then overflowed. At 0.4, with the column a halo east,
the lower channel still ended a track over. The dense partition derates
Metal3 by 0.35. Holding the channels' cells to half their rows instead moved
the read-data flops off their pins.

Spare cells and overflow
------------------------

The spare clusters keep release 2.1's mix and grid rule and their reach of
250 um. A bank channel gets its two clusters, each with the extra delay
cell kept for a metal-only hold fix at an SRAM input, where the gap between
its halos holds a cluster of four rows beside the read-data flop row on each
side, (4 + 2) x 3.78 = 22.68 um. The dense channels leave 68.85 and 71.81
um, so both keep their clusters (design review, row A1). The spares check
requires every bank channel's clusters, and ``make dense-checks-bad`` shows
it failing on a channel left without them.

Every global route of the dense levels is judged by the router's own count
with the routed nets on their wires as well as by the flow's reading
(``ROUTE_OVERFLOW_WIRES``). After detailed routing, an incremental route is
otherwise compared with the global routes that detailed routing started
from, and on release 4.1's first top that missed 4 tracks that the router
warned of (``make route-overflow-incremental-bad``). The dense levels also
hold the routed nets to their wires through each incremental session after
detailed routing (``ROUTE_INCREMENTAL_ON_WIRES``), so that the session's
new routes go round what the wires take. Release 4.1's levels leave both
off and keep their layouts, although by the router's count their last
incremental routes end over (175 tracks at the top after the drain output
hold, 23 in the partition after the constant trees, *Tools*, section
Overflow that incremental routing inherits).

What has been run
=================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - testbench, all twelve runs of *Top-level testbench*, commit dbe955f
     - pass in plain Verilator and in the four-state simulator
   * - RTL assertions (latency segments, bank forward, crossbar, FIFOs,
       register port)
     - hold in every bench run
   * - IHP synthesis of the partition at every P and of the top at P = 3
     - cell counts under Size
   * - floorplan and global placement of both levels, ideal clocks,
       commit 0b6ada1
     - setup met at the slow corner, +0.599 ns in the partition and
       +0.258 ns in the top (trial placement run)
   * - clock tree and routing of the partition, commit 5b23860
     - setup +0.769 ns at the slow corner, hold +0.056 ns at the fast
       corner, no global-route overflow, no router violation (partition
       route run)
   * - clock tree, routing and whole sign-off of both levels, before the
       closure changes
     - SIGNOFF PASS at both levels; top setup +0.236 ns and hold
       +0.099 ns (sign-off of both levels)
   * - ``make signoff`` from a clean checkout, commit cb24b87 (RTL
       eece16e)
     - SIGNOFF PASS at both levels; setup +0.762 ns in the partition and
       +0.381 ns in the top at the slow corner, hold +0.072 ns and
       +0.113 ns at the fast corner; no global-route overflow; static drop
       0.028% in the partition and 0.116% in the top (sign-off from a
       clean checkout)
   * - flat timing, views against flat timing, insertion, read-path leaf
       skew, scan shift, unknown control outputs and summed drop, the
       project's own scripts on the same data
     - flat setup +0.233 ns and hold +0.072 ns; views within 0.1 ns of
       flat; insertion 3.739 to 4.431 ns, 0.298 ns of skew; leaf skew
       0.025 ns at most; every chain shifts; no control output unknown
       after reset (sign-off from a clean checkout)
   * - ECO 1 on the routed release top, and ``make signoff`` of all five
       levels from a clean checkout, commit 5b99519
     - SIGNOFF PASS of ``edu_quad``, ``edu_top`` and ``edu_top_eco1``;
       16 cells added, none moved, 53 nets rerouted; top setup +0.381 ns
       and hold +0.112 ns after the ECO; the sky130 references open only
       on their listed rows (ECO 1 on the routed top; sign-off of release
       1.1, clean run)
   * - testbench of the patched sources, twelve runs with the new cases
     - pass, with 100% of lines and branches and 29 of 30 mutants at
       ``edu_top_eco1``; each new case fails on the release RTL
