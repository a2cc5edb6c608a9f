===========================
Twinberry-EDU specification
===========================

Twinberry-EDU is the event deconvolution unit (EDU) of the multi-beam SEM
readout, ported from sky130 to IHP SG13G2 and closed at 120 MHz. Every
detector event names a hit element of the 8x8 array and carries the nine
pulse amplitudes around it. The block decides which two of five candidate
beams most likely produced the event, splits one count between them and adds
the two shares into per-beam pixel lines. A closed line is streamed out while
the next one fills. One RTL builds for both kits, and only the SRAM and
clock-gate wrappers differ between them.

The ports, registers and their behaviour are fixed in *Twinberry-EDU
interface*, and this page refers to its sections rather than repeating its
tables. Figures marked as estimates are first estimates that synthesis,
placement or a bench run will replace.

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
     - ``core_clk`` 120 MHz, ``axil_clk`` 60 MHz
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
     - set by the RTL's sync path (3 in the examples below)
     - cycles from the sync pins to the tracker
   * - ``CLOSE_DELAY``
     - 256
     - cycles from the end of a line's last pixel to its close

Data flow and pipeline
======================

An event is registered at the west port, and the tracker gives it a line
half and a pixel from its timestamp. The router pushes it into the event
FIFO of the quadrant that owns the hit element. That quadrant's partition
scores the five candidates, keeps the best two and weights them, and sends
each of the two updates either to one of its own banks or, through the
crossbar in the top, to the neighbouring quadrant that owns the beam. Each
bank does one read-modify-write a cycle. When a line closes, the drain reads
and clears its half in all 16 banks, and the top merges the partitions'
beats onto the east stream.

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
workload run is held to, so trial synthesis may choose only 3 or 5. P = 4
costs five more multipliers than P = 3 and buys nothing, because nine
products still take three passes.

Latency
-------

From acceptance at ``s_evt`` to the bank write, with no contention and
P = 3, an event's remote update takes 17 cycles. The budget is 20.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register, tracker and FIFO write
     - 2
   * - FIFO read to the partition's input register
     - 2
   * - three scoring passes and the final sum
     - 4
   * - best two, weight lookup, update register
     - 2
   * - crossbar (source output register, top register, destination input
       register), remote beams only
     - 3
   * - bank queue and read issue
     - 1
   * - SRAM read, data registered at the macro's pin edge
     - 1
   * - forward, add and write
     - 1
   * - spare register stage inside the partition
     - 1
   * - total
     - 17

A local update skips the crossbar and takes 14 cycles. P = 2 would add two
scoring passes and P = 5 removes one. The latency matters because the
tracker closes every line a fixed time after its last pixel (see Line close
under bank contention).

Event FIFOs
-----------

There is one FIFO per quadrant, 8 entries deep. An entry holds the element
(6 bits), the amplitudes (90), the pixel (7) and the half (1), 104 bits in
all. The port lowers ``s_evt_tready`` only when the event at its head is for
a quadrant whose FIFO is full, so that event blocks the ones behind it.

With quadrants in rotation each FIFO receives an event every 4 cycles and is
served every 3, so it never fills and the stream takes one event a cycle.
With uniformly random quadrants a queue model of this head-of-line stall
gives about 0.999 events a cycle at depth 8 and 0.977 at depth 4 (estimates,
measured by the ``random_quadrants`` bench run). The depth of 4 in the first
plan lost about 2% of the cycles (*Twinberry-EDU design review*, row R3).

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
at 0xFFFF.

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
a bank's slots. One slot in four keeps the stream at full rate with margin,
and updates keep at least three slots in four.

A drain read must not meet the write of an update for the half that has
just closed. The drain reader therefore starts a bank's reads only once the
updates that bank accepted before the close have been written, which is at
most two cycles after ``line_open`` falls. The drain clears each word on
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

For example, take L = 3 and DWELL_SHIFT 5 (32 cycles a pixel).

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
(design review, row S1).

The half toggles at every ``sync_line`` and ``sync_frame`` never clears it,
so a frame with an odd line count cannot reopen a half that is still open or
draining (design review, row R1). The remaining rules (both pulses in one
cycle, a second ``sync_frame``, a line before the first frame) are in the
interface page, section Sync inputs.

Drain
-----

A line closes ``CLOSE_DELAY`` cycles after its last pixel ends, on its own
counter. The top then pulses ``drn_start`` to all four partitions, each of
which sends its 512 beats in the beat order of the interface page, section
Drain stream output. The merger takes beats from the quadrants in rotation,
and each partition visits its banks in rotation, so 2,048 beats leave at one
a cycle while ``m_pix_tready`` is high. A half reopens for updates only
after every partition has pulsed ``drn_done``.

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
     - about 10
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
Address, write data and read result are held stable while they cross. The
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
timestamp to tracker, which is the 16-cycle front-end allowance, a port stall
of up to 6 cycles and the port register, about 24 cycles. Any frame that
holds a whole line lasts at least 4,096 cycles.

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
   * - pipeline, acceptance to bank write
     - 17
   * - total
     - about 76

The first plan's 64 cycles is too short (design review, row S2). We set
``CLOSE_DELAY`` to 256, which leaves 180 cycles for the events held in the
scorer, selector, crossbar and bank queues ahead of the last event and for
the crossbar's round robin. Each of those costs at most 1.3 cycles an update
at the slow bank. The price is 192 cycles of the drain window at the
shortest line, which keeps its margin of about 1,780 cycles.

Overrun
-------

A line overruns when ``sync_line`` reopens a half whose previous line is
still draining. The old line drains to its end, ``OVERRUNS`` counts it, and
events for the new line are dropped and counted until the drain has
finished. With ``m_pix_tready`` high this cannot happen at any DWELL_SHIFT
from 5 to 12 (design review, row R2). It needs the frame-output neighbour
to hold ``m_pix_tready`` low for more than about 1,780 cycles of a
3,830-cycle window at the shortest line.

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
leaves reset. The core domain itself is cleared asynchronously, and its
8 ``core_clk`` cycles are the same time as the 4 ``axil_clk`` cycles at the
functional clock ratio. In ``shift`` mode both clocks run at 25 MHz and the
8 ``core_clk`` cycles are the longer need. For ``axil_rst_n`` the request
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
     - 8.333 ns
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
  least that long to hold. About 75 ``core_clk`` outputs and 40 register-port
  outputs get delay cells for it (estimate).
* Input minimum delays and output maximum delays stay at the budgets, since
  the later neighbour clock only helps them.

The requirements give no insertion for the scan controller that drives the
sync inputs or for the AXI4-Lite master. We take both at 5.1 ns as well,
which is the pessimistic choice for setup and for hold. The constraints
carry the difference as 5.1 ns less the planned 4.0 ns. If the tree comes
out shorter than planned, the constant is raised to the measured
difference, and it is kept at every corner, where the fast corner's shorter
trees make it pessimistic.

Clock tree
----------

The ``core_clk`` trunk runs down the spine from the north pin to the die
centre and branches to the four partition clock pins, which sit in the pin
clusters near the centre, and to the top's own logic. The kit's fanout limit
of 8 binds clock nets too. A partition has about 2,500 flops (estimate),
which takes four levels of buffers below its clock pin.

The SRAM read path is the tightest in the design. Each SRAM's two clock pins
and its 32 read-data flops, spread over 650 um of pin edge, are 34 loads, so
they hang on five sibling leaves (7, 7, 7, 7 and 6 loads) of one parent
buffer (design review, row R9). The read-path budget carries 0.1 ns of skew
between those leaves.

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

Floorplan
=========

All sizes in this section are first estimates. Trial synthesis replaces
them, and the floorplan scripts derive every figure from the netlist and the
macro LEF by query.

Partition
---------

A partition is about 17,000 instances, roughly 300,000 um2 of cells. The
SRAM is 685.5 x 219.8 um (150,650 um2). At 53% utilization, counted as
(cells + macros) / core area:

  (300,000 + 4 x 150,650) / 0.53 = 1.70 mm2, for example 1,420 x 1,200 um.

Two macros stand side by side on the north edge in R0 and two on the south
edge in MX, so all four pin edges face a central band. Two macros take
1,371 um of the 1,420 um width, and the band is 1,200 - 2 x 220 = 760 um,
about 700 um once the halos are taken off. The SRAMs' Metal4 supply stripes
are crossed by the partition's Metal5 straps.

The partition's pins are on its east edge, in the band, clustered at its
south end. The ports of the interface page, section Partition interface,
add up to 312 pins. On Metal3 and Metal5 at 0.48 um pitch that is about
75 um of edge, and the cluster is given about 150 um.

Inside, the input register and scorer sit by the pins, the selector and
update router in the middle of the band, each bank's read-modify-write logic
along its macro's pin edge, and the drain reader between the banks and the
pins.

Top
---

The die is 2 x 1,420 + 330 = 3,170 um wide and 2 x 1,200 + 40 = 2,440 um
tall, 1.30:1. The partitions sit in a 2 x 2 grid, so that all four pin
clusters face the die centre.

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

A vertical spine 330 um wide between the partition columns holds the top's
logic. From north to south it holds the AXI4-Lite slave and register file,
the sync registers and tracker, and at mid-height the event FIFOs, router,
crossbar and drain merger. The spine is 0.81 mm2 for the top's 12,000
instances (about 210,000 um2), about 26% utilization, which leaves room for
the 1,250 partition nets that converge on it.

The horizontal gaps between the upper and lower partitions are 40 um plain
channels. The west one carries the event stream from its pins at the channel
mouth straight to the spine, and the east one carries the drain stream to
its pins. Each holds only the port buffers at its mouth.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Room
   * - west, channel mouth
     - event stream
     - 130
     - 166 tracks on Metal3 and Metal5
   * - east, channel mouth
     - drain stream
     - 75
     - 166 tracks on Metal3 and Metal5
   * - north, spine
     - register port, sync, clocks and resets
     - 112
     - 330 um
   * - south, spine
     - test
     - 20
     - 330 um

The channel is the tight spot (design review, row R10). The 130 event nets
take 130 of its 166 horizontal tracks (40 um at 0.48 um pitch on two
layers). The kit's usual derating would leave 111, so the router's capacity
in both channels is not derated (a region adjustment near zero), and the
top's global routing is checked for overflow in those channels first.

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

Partition port budgets
======================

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

   * - Level
     - Share of the 8.333 ns period
     - Partition constraint
   * - partition, pin to register and register to pin
     - 2.5 ns
     - input and output delay 5.833 ns maximum, 0 ns minimum
   * - top, register and wire to the partition pin
     - 5.833 ns less the 0.25 ns uncertainty
     -

Hold across the boundary depends on the skew between a top register and a
partition register, up to 0.7 ns, which the partition's own views cannot
see. It is closed in flat timing of the top with the partitions' parasitics.
These budgets are the project's own and are not locked.

Size plan
=========

.. list-table:: First estimates
   :header-rows: 1

   * - Unit
     - Instances
   * - partition: scorer (15 products at P = 3, sums)
     - 6,500
   * - partition: templates, weight table, config bus
     - 1,800
   * - partition: selector and update router
     - 900
   * - partition: four bank read-modify-write units
     - 4,400
   * - partition: drain reader
     - 1,200
   * - partition: boundary registers, status, tree and buffers
     - 2,200
   * - partition total
     - 17,000
   * - top: port registers, router and event FIFOs
     - 3,500
   * - top: tracker
     - 700
   * - top: crossbar
     - 900
   * - top: drain merger and stream master
     - 1,500
   * - top: AXI4-Lite slave, crossing, register file, counters
     - 3,500
   * - top: resets, test, port buffers, tree and buffers
     - 1,900
   * - top total, own instances
     - 12,000

The block is about 4 x 17,000 + 12,000 = 80,000 instances with 16 macros.
One figure looks low already. The four FIFOs hold 4 x 8 x 104 = 3,328 bits,
which is close to the whole 3,500 of their row before any read multiplexer,
so that row may grow by about half. The first synthesis counts every unit, P is
then set to come nearest these totals, and where the design is still off
them the plan's size is corrected, never padded or cut.

The counts from synthesis are given in *Twinberry-EDU size table*.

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

.. list-table:: Chain lengths (estimates)
   :header-rows: 1

   * - Chains
     - Flops
   * - partition chain, each of two
     - about 1,250
   * - top core segment, each of eight
     - about 650
   * - top chains 0 to 7
     - about 1,900
   * - top chain 8 (``axil_clk``)
     - about 120

A pattern then shifts in about 1,900 cycles, 76 us at 25 MHz.

In ``test_mode`` each synchronized reset is replaced by its pin, so the
tester controls every reset directly and no synchronizer holds a reset
during shift. This covers the core and register-port reset synchronizers,
the core reset's two-flop copy in the ``axil_clk`` domain and the
partitions' ``rst_n``. In functional use ``scan_en`` and ``test_mode`` are
low.
