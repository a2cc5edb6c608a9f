==================================
Twinberry-EDU integration notes
==================================

``edu_top`` is a hard block for the readout die, built on IHP SG13G2. The
current release is 5.1: release 5.0 with four repairs of the top's line
tracker and register port (section Release 5.1 against release 5.0). The
partition is release 5.0's layout, and the top is laid out anew on release
5.0's outline, so the die, the partition and SRAM places, the pins and both
LEF files stay. The top's netlist, its timing views, its SPEF and its GDS
change. Clocks (``core_clk`` at 7.407 ns, 135 MHz), modes and port budgets
in ns, with the reference that they count from, are unchanged.

Release 5.0 is the area recovery: release 4.1 on a smaller die, for a
readout die that has less room. Its function, RTL and synthesized netlists
are release 4.1's, and its outline, partition and SRAM places and the pins'
places along their edges are new (section Release 5.0 against release 4.1).

Release 4.1 is the 135 MHz speed grade: ``core_clk`` runs at 7.407 ns
against release 3.0's 8.333 ns, with the function of release 2.2 and
release 3.0's RTL. Release 4.1 is release 4.0 with the partition's timing
views taken from the sign-off extraction and the top laid out again on
them. Release 4.0 was never handed off, because its hand-off stopped at the
read-back of the top's views (section Release 4.1 against release 4.0).
Releases 2.0 to 4.1 have exactly release 2.0's outline, pins, SRAM places
and partition places, so both LEF files are the same files in all of them,
and the port budgets in ns and the ``core_clk`` lag at the slow corner of
release 4.1 are release 3.0's. A die that takes release 3.0 takes release
4.1 with the same abstracts and floorplan, a faster ``core_clk``, and new
netlists, Liberty views, SPEF and GDS (section Release 4.0 against release
3.0, which holds for release 4.1 too). Release 3.0 is the low-power spin of
release 2.2. Release 2.2 is release 2.1 with one register bit more, added
on spare cells of the top in metal and vias alone. Release 2.1 is release
2.0, the compact derivative of release 1.1, with spare cells in both
levels. Against release 1.1 the 2.x, 3.0, 4.x and 5.0 releases have the
same ports, clocks, modes and budgets on a smaller outline.

The block holds four placed copies of the partition ``edu_quad`` and the
top's own logic in the spine between them. The detector events come in on
the west edge, the finished lines leave on the east edge, and the register
port, sync pulses, clocks and resets are on the north edge, with the test
pins on the south edge. The block has one supply pair, ``VDD`` and
``VSS``, on TopMetal2 straps that run across its whole width.

These notes say what the die must give the block and what it can expect
from it.
The ports, registers and their behaviour are in *Twinberry-EDU interface*,
and the reasons behind the budgets and the floorplan are in
*Twinberry-EDU specification*. We do not repeat them here.

Every table below is written by ``scripts/integration_tables.py`` (``make
integration-tables``) from the final DEF of both levels of release 5.1 (the
sign-off levels ``edu_quad_dense`` and ``edu_top_dense``), from the sign-off
outputs of the same layouts, from the project's own scripts on them and from
the hand-off. The script refuses a DEF that the sign-off run did not judge
and a hand-off of other layouts, so the figures in the tables always belong
to the run that each table names. A DEF that lacks the pin of an RTL port,
or has a pin that touches no edge of the outline, stops the script (``make
integration-tables-bad`` shows these and its other broken inputs). Every pin
with its position is listed in *Twinberry-EDU top pins*, which the same
script writes. The tables of releases 5.0, 4.1, 3.0, 2.2, 2.1, 2.0 and 1.1 are
kept in their own files with their pin pages, as written at those releases,
and the sections Release 4.0 against release 3.0 and Release 2.1 to Release
1.1 below still refer to them. The spare cells are release 2.1's clusters,
and their tables under section Spare cells for a later ECO are those of
release 2.1. Releases 3.0 to 4.1 keep those clusters as they are, and
release 5.0 keeps their mix, grid rule and reach on its own outline, so its
clusters stand in other places. Release 5.1 keeps release 5.0's partition
clusters, and the top's are placed again by the same rule. Release 4.0 has no tables of its own,
because the script refuses a hand-off that did not pass its read-back.

Power
=====

The block is fed only through its TopMetal2 straps. They run horizontally
across the whole outline and alternate between ``VDD`` and ``VSS``. Each
strap is a pin along its whole length, with a 2 um pin shape at each end on
the west and east edges. TopMetal2 is the kit's top metal, so the die's grid
cannot drop vias onto the straps from above. It must meet every strap in
TopMetal2 at the west and east edges, at the strap's width, and must not
touch the straps anywhere else.

.. include:: integration_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The narrower ``VDD`` strap along the middle of the channels is part of the
block's own grid. It stops short of the west and east edges, so the die
cannot reach it and need not.

Inside, the top's TopMetal1 straps (4 um at 60 um) feed the rails of the
spine and channels, and TopVia2 joins the TopMetal2 straps to the
partitions' TopMetal1 straps, which are the partitions' supply pins.

The specification allows 3% of static drop per rail, shared as 1.8% in each
partition and 1.2% in the top. The block's measured drop is the sum of the
two levels, and the rest of the 3% is left to the die, from its supply to
our strap ends.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

The block's power, by rail, on the workload run at the typical corner, is
given below with its split between the top's own cells, the four partitions'
cells and the SRAMs. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD``
inside the partition, so the block has no rail of its own for them.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

Note what the top's figure leaves out. The sign-off drop analysis held
every pin shape at the ideal supply, and each strap is one pin shape along
its whole length, so the drop along the straps themselves is not in it. The
table below estimates it from the straps' sheet resistance. A strap that
carries a current I spread evenly along it, with resistance R end to end,
drops I x R / 8 at its middle when both ends are fed, and I x R / 2 at its
far end when only one is. So the die should feed both ends of every strap,
and its own share is then what the last column gives.

.. include:: integration_tables.rst
   :start-after: .. begin strap drop
   :end-before: .. end strap drop

What may route over the block
=============================

Nothing of the die may route over the block. Our signals use Metal2 to
TopMetal1 over the whole outline, the partitions use Metal1 to Metal5 and
TopMetal1 for their signals and grid, and the TopMetal2 straps cover the
outline too. Treat the whole outline as a blockage on every layer, whatever
the abstract shows, and reach the signal pins and strap ends from outside
it. The block carries no seal ring and no pads.

Clocks
======

``core_clk`` (135 MHz) and ``axil_clk`` (60 MHz) are asynchronous to each
other and both enter on the north edge. Each has its own tree. The top's
tree balances its own registers against the partitions' clock pins, and
delay cells at the roots bring the mean ``core_clk`` arrival at the top's
registers to within 0.05 ns of 4.158 ns at the slow corner. The insertion from the ``core_clk``
pin to every flop and SRAM clock pin, through both levels, must stay within
5.1 ns, and the table gives what the layout measures.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The front end, the frame-output neighbour, the scan controller and the
AXI4-Lite master are all taken to be built to 5.1 ns of insertion at the
slow corner. Their registers therefore see the clock later than ours, by
the lag in the table, and our constraints count with that lag. At the slow
corner the lag is 5.1 ns less our measured mean arrival. At the typical and
fast corners we have no figure for the neighbours, and the constraints keep
the lag that the slow corner's planned arrival gives: 0.942 ns on
``core_clk`` (5.1 ns less 4.158 ns) and 1.1 ns on ``axil_clk``. Release 3.0
and earlier kept 1.1 ns on ``core_clk`` there too.

This rests on one assumption about the die's own tree. Our constraints take
``core_clk`` to reach our pin and the neighbours' clock pins at the same
time, and ``axil_clk`` to reach ours and the AXI4-Lite master's at the same
time. Any skew that the die's tree leaves between those pins comes straight
off the budgets below, from setup in one direction and from hold in the
other. The die must balance these pins, or tell us the skew so that the
budgets can be derived again.

What the neighbours must meet
-----------------------------

The budgets count from the mean clock arrival at our registers. With the
neighbours' clock later by the lag, they come to the following at our
ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Setup
     - Hold
   * - ``s_evt_tvalid``, ``s_evt_tdata`` (in)
     - front end
     - valid at our pin at most 3.3 ns after the front end's own clock
       edge at its registers
     - may change at our pin from our mean clock arrival on, which a
       neighbour whose clock reaches its registers no earlier than ours
       meets with any clock-to-output
   * - ``s_evt_tready`` (out)
     - front end
     - we are valid at the pin 3.3 ns before the front end's next edge,
       counted from our clock, so its wire and setup get 3.3 ns plus the
       lag
     - we change no earlier than the lag after our mean arrival, that is
       not before the front end's own clock edge, so its hold time must be
       covered by its own wire from our pin
   * - ``m_pix_tvalid``, ``m_pix_tdata``, ``m_pix_tlast``, ``m_pix_tuser``
       (out)
     - frame-output neighbour
     - as ``s_evt_tready``, with 3.75 ns
     - as ``s_evt_tready``
   * - ``m_pix_tready`` (in)
     - frame-output neighbour
     - as the event inputs, with 3.75 ns
     - as the event inputs
   * - ``sync_frame``, ``sync_line`` (in)
     - scan controller
     - as the event inputs, with 4.6 ns
     - as the event inputs
   * - ``s_axil_*`` (in and out, on ``axil_clk``)
     - AXI4-Lite master
     - as the event ports, with 8.3 ns and the ``axil_clk`` lag
     - as the event ports

The lag is margin that the neighbours should not spend. At the typical and
fast corners our ``core_clk`` outputs hold for 0.942 ns after our mean
arrival at that corner, and the ``axil_clk`` outputs for 1.1 ns. A neighbour whose tree reaches its registers later than
that, counted from its clock pin, must add hold delay on its own side. The constraints as the sign-off timer read them at
each corner are below. An input's maximum is its budget plus the lag, and
an output's minimum is minus the lag.

.. include:: integration_tables.rst
   :start-after: .. begin delays
   :end-before: .. end delays

In the signed-off layout the sync inputs and the drain outputs are the
tightest ports. Flat timing through both levels starts its worst setup path
at ``sync_line`` and ends its worst hold path at ``m_pix_tdata[51]``
(section What is signed off), so the scan controller's 4.6 ns, the
frame-output neighbour's hold and the die's balance at the clock pins have
to be met exactly.

Resets
======

``core_rst_n`` and ``axil_rst_n`` are active low and asserted
asynchronously. Each is released through a two-flop synchronizer in its own
clock, so the die need not time the release against either clock. The
constraints bound the wire from each reset pin to its synchronizer at one
``core_clk`` period. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What keeps running
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles and 4 ``axil_clk`` cycles
     - the whole core domain, with the templates, weight tables, counters
       and ``CONTROL``; the SRAMs are then swept to zero for 512 cycles
       and a few more
     - the register port, which holds its ready outputs low and ends an
       access in flight with SLVERR until it sees the core out of reset
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles and 4 ``core_clk`` cycles
     - the AXI4-Lite slave and its half of the crossing; a write in flight
       may or may not have taken effect and must be repeated
     - the core, with both streams

The two resets may be asserted together or one after the other, in any
order, and released in any order. After a core reset ``s_evt_tready`` stays
low through the sweep and until software has reloaded the tables and set
``CONTROL.enable``, and ``STATUS.core_reset`` tells software that this is
needed. At power-up the die should hold both resets low, with both clocks
running, for the longer of the two minimum times, and keep ``test_mode`` and
``scan_en`` low. The interface page (section Clocks and resets) gives what
happens to an access that meets either reset.

Test
====

Every flop of the block is a scan flop, and every clock gate opens on
``scan_en``. In functional use ``test_mode`` and ``scan_en`` must be low,
and the constraints take them as constant 0.

.. list-table::
   :header-rows: 1

   * - Pin
     - High means
   * - ``test_mode``
     - each synchronized reset, and the core reset's copy in the
       ``axil_clk`` domain, is replaced by its pin, so the tester drives
       every reset directly and no synchronizer holds a reset during shift
   * - ``scan_en``
     - every flop takes its scan input and every clock gate is open
   * - ``scan_in[k]``, ``scan_out[k]``
     - the ends of chain k, 0 to 8

Chains 0 to 7 run on ``core_clk`` through a segment of the top and then
through one chain of a partition. Chain 8 holds the ``axil_clk`` domain.
No chain mixes clocks, so the tester pulses ``core_clk`` for chains 0 to 7
and ``axil_clk`` for chain 8, both at 25 MHz.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

In shift mode the tester drives and samples every port, the resets
included, and gets 40% of the 40 ns period outside, 16 ns each way (the
shift rows of the port delay table under Clocks). That covers the scan
controller's clock-to-output or setup and a wire of a few millimetres, and
leaves 24 ns from the south pins to the first and last flop of each chain.
``scan_en`` and ``test_mode`` are constants in both modes of the
constraints, so the delay of the ``scan_en`` buffer tree is not
timed. The tester should change ``scan_en`` at least one shift period
before the next clock edge.

What has been run on the chains is the project's scan shift simulation,
which shifts a 128-bit pattern through every chain of the final netlists
and reads it back. No capture cycle has been simulated, and no test
patterns or fault coverage have been generated.

SRAMs and their BIST
====================

Each partition holds four two-port SRAMs,
``RM_IHPSG13_2P_512x32_c2_bm_bist``, sixteen in the block. Port A reads and
port B writes. The macro's BIST ports are not used. The wrapper ties every
one of them low, so the macros never enter their BIST mode, and the block
has no memory test of its own. The table lists every SRAM pin that is
driven by a tie cell in the partition's final layout.

.. include:: integration_tables.rst
   :start-after: .. begin ties
   :end-before: .. end ties

The bit masks are tied high, so every write writes the whole word. The
arrays can only be reached through the function, by events that add into
pixel words and the drain that reads and clears them. A die that needs a
memory test must ask for the BIST ports to be brought out, which is an RTL
change.

Fill and density
================

The rows are filled with the kit's fill cells, without decap cells, which
break rule M1.b next to some cells. The block carries no metal fill on any
layer, and the sign-off DRC did not check density. The TopMetal2 straps
alone cover less of the outline than the kit asks (section Power), so fill
is needed over the block on TopMetal2 as on the other layers.

Fill and its density check are left to the die, on the merged GDS. Fill
over the block adds capacitance that none of our timing figures carry, and
the drain outputs have little margin (section Clocks), so the die should
time the block again with its fill extracted.

Spare cells for a later ECO
===========================

Both levels of release 2.1 carry spare cells, so that a small functional
fix can later be made on the routed layout in metal and vias alone. The
spares stand in clusters of 26 cells (27 in the partition's bank channels)
on adjacent rows, spread so that every standard cell has a cluster within
250 um (Manhattan). The partition has 15 clusters on a grid over its logic
band and two along each bank channel. The top has 27 on a grid over the
spine and one at the registers of each port group. The channels between the
partitions hold only port buffers and get none, because a fix at a port is
made at its register in the spine. The mix of a cluster and the reasons for
it are in *Twinberry-EDU specification*, section Spare cells.

.. include:: spare_tables.rst
   :start-after: .. begin spare summary
   :end-before: .. end spare summary

The partition's clusters are in each of its four copies, so the block holds
4 x 19 + 31 = 107 clusters, 2,798 spare and tie cells of 38,895 um2.

Names
-----

Every spare is named ``spare_<cluster>_<kind>_<n>``. The kind is the master
without ``sg13g2_`` and its drive (``sg13g2_buf_4`` gives ``buf``), and n
counts from 0 within the cluster and kind. For example,
``spare_c02_dlygate4sd3_1`` is the second delay cell of the bank-channel
cluster ``c02``. The clusters are named as follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
   * - partition
     - ``b00`` to ``b14``
     - a 3 x 5 grid over the logic band, numbered from the south-west
       corner along each row
   * - partition
     - ``c00`` to ``c03``
     - two along each bank channel, between the SRAMs
   * - top
     - ``s00`` to ``s26``
     - a 3 x 9 grid over the spine, numbered as in the band
   * - top
     - ``ingress``, ``drain``, ``axil``, ``sync``
     - at the registers behind ``s_evt_*``, ``m_pix_*``, ``s_axil_*`` and
       ``sync_*``

Cluster names hold no underscore, so ``spare_*`` finds every spare, tie
cell and tie net of a level. In the top's netlist a spare of the partition
is reached through its copy, for example ``u_quad2/spare_b07_nand2_2``. Its
place in the top is its place in the partition, turned by the copy's
orientation and moved to the copy's corner (table Outline under Outline and
pins). ``u_quad0`` stands as the partition is drawn (R0), ``u_quad1`` is
mirrored east to west (MY), ``u_quad2`` north to south (MX), and
``u_quad3`` is turned by 180 degrees (R180).

The tables below give each cluster's cells as the final layouts of release
2.1 place them, in the partition's coordinates for the partition and in the
top's for the top. Release 2.2 moved none of them, and section ECO 2
(release 2.2) lists the seven that it used.

.. include:: spare_tables.rst
   :start-after: .. begin partition spares
   :end-before: .. end partition spares

.. include:: spare_tables.rst
   :start-after: .. begin top spares
   :end-before: .. end top spares

What they are for
-----------------

A cluster is meant for a fix of a few gates: a decode term, an enable, a
mux select, a compare or counter bit, a register bit with its reset, or a
hold fix at an SRAM input. The specification lists the spares that each of
these takes and where in the design it lands. Most take two to five spares
of one cluster, and a larger fix takes cells from a neighbouring cluster of
the same clock domain. A hold fix at an SRAM pin takes the bank-channel
cluster beside it, which holds two delay cells for that. No spare is a
clock gate, so a fix with an enable uses a spare flop and its ``mux2``.

Ties
----

Every input of a logic spare is tied low, on a net
``spare_<cluster>_low_<n>`` driven by one of the cluster's five
``sg13g2_tielo``, and every output is open. The cluster's ``sg13g2_tiehi``
drives ``spare_<cluster>_high_0``, which holds both spare flops' ``RESET_B``
inactive and gives a used gate the high level for an unused input. A tie net
drives at most 8 inputs, the kit's fanout limit, which the sign-off
electrical check applies to tie nets too. In the final layouts of release
2.1 every low net has 7 or 8 loads and every high net 2. Release 2.2 took
some loads off the ties of ``sync`` and ``s25``. Logic spares and tie cells
are ``dont_touch``, so no repair of the layout has resized or removed them.

Spare flops
-----------

The two ``sg13g2_sdfrbp_1`` of a cluster hold 0, with ``D`` low and
``RESET_B`` high. Their clock pins are ordinary sinks of their domain's
clock tree, ``axil_clk`` for the ``axil`` cluster and ``core_clk`` for
every other, so a used spare flop needs no clock wire, and the tree's
insertion and skew in section Clocks already include them. They are scan
flops and are stitched into their own domain's chains in placement order,
never right after a synchronizer's first stage. The partition's 38 are in
its two chains, the top's 60 on ``core_clk`` in the top segments of chains
0 to 7, and the two of the ``axil`` cluster in chain 8, which ends on
``spare_axil_sdfrbp_1``. The chain table under Test counts them all. A fix
that uses a spare flop leaves it in its chain, so the chains keep their
lengths.

What a metal-only ECO must keep
-------------------------------

A fix on the routed database detaches the spare inputs that it uses from
their tie nets, connects them and the spare outputs to its nets, and routes
the touched nets again. It must keep:

- the base layers: no cell is added, removed, moved or resized, so only
  metal and vias change, and the abstracts, pins and outline stay as they
  are;
- every spare and tie cell FIXED on its place, as in the final DEF, and
  every spare flop on its clock and in its chain;
- at most 8 loads on every tie net and on every net that the fix taps,
  where the cluster's ``buf_4`` splits a net that would go over.

A fix in the partition changes all four copies, because the top merges one
partition layout four times. Every fix is signed off again on both levels
before its layout is handed off.

ECO 2 (release 2.2)
===================

Release 2.2 is release 2.1 with one register bit more, ``STATUS.overrun``
(bit 7), which tells software that a whole line was lost (*Twinberry-EDU
interface*, section Register map). The bit was added to the routed top of
release 2.1 in metal and vias alone, on seven of the top's spare cells, and
the partitions are those of release 2.1. No cell was added, removed, moved
or resized. The outline, every pin, the supply straps, clocks, resets,
chains and constraints are those of release 2.1, and so are both LEF files.
The sign-off run of the changed top finds its pins, their order and its
outline as in release 2.1, and the project's outline check finds every
one of the 570 signal and supply pin shapes, and the order of the 337
signal pins along the edges, as in release 2.0. A die that takes
release 2.1 therefore takes release 2.2 with the same abstracts,
floorplan and budgets. How the change was designed, routed and checked is
in *ECO 2 on the routed compact top*.

Masks to re-make
----------------

Release 2.2 can be made as a metal re-spin of release 2.1. The project's
mask comparison (``make mask-compare``) flattens the top GDS of both
releases with the partitions merged and compares every layer that either
holds, 40 in all. Six masks differ: Via1, Metal2, Via2, Metal3, Via3 and
Metal4 (GDS layers 19, 10, 29, 30, 49 and 50, datatype 0). Every base
layer, Metal1 and every mask from Via4 up (Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2) is that of release 2.1. Metal1 was free
to change, but every new wire reaches its cell pin from Metal2 through
Via1. All differences lie in the spine below the north edge, within x 1355
to 1506 um and y 2006 to 2217 um. The hand-off of release 2.2 carries the
list as ``eco/mask_list.txt``, beside the change table
``eco/change_table.tsv``.

Spares used
-----------

The change takes its spares near the register file's ``STATUS``
registers. The flag is a spare flop of the ``sync`` cluster on
``core_clk``, and five gates of the same cluster make its next state and
its read term. The OR that joins the read term into bit 7 of the read data
is in cluster ``s25``, beside that bit's read-data register. The change
table lists every pin that the change moved, with its old and new net, and
the table below gives each used spare with the nets that its pins now
carry.

.. include:: spare_tables_2.2.rst
   :start-after: .. begin eco2 used
   :end-before: .. end eco2 used

The flop keeps its clock pin, its scan pins and its place in its
``core_clk`` chain, so the chains keep their lengths and the clock tree its
sinks. Its reset moved from the cluster's ``tiehi`` to ``net4295``, a copy
of the core reset tree that also resets the ``STATUS`` registers. Six
existing nets were tapped, each where it drove fewer than 8 loads, so no
spare buffer was needed. Two of them are now close to the limit:
``net4295`` drives 7 loads and the ``STATUS`` word decode
``u_registers._0217_`` drives 6.

Spares left
-----------

Of the top's 620 logic spares and flops 613 are left, and every spare of
the partitions is left in all four copies. Every cluster but ``sync`` and
``s25`` keeps its whole mix.

.. include:: spare_tables_2.2.rst
   :start-after: .. begin eco2 left
   :end-before: .. end eco2 left

A next fix in the register file has these clusters at hand. The distance is
taken from the mean place of the ``STATUS`` registers to the nearest edge
of the cluster (Manhattan).

.. include:: spare_tables_2.2.rst
   :start-after: .. begin eco2 near
   :end-before: .. end eco2 near

The ``sync`` cluster has no ``and2`` and no ``o21ai`` left, and one
``inv`` and one spare flop. It still holds its ``mux2``, ``a21oi``,
``a22oi``, ``or2``, ``xor2``, ``xnor2``, ``buf_4``, delay cell and two
each of ``nand2`` and ``nor2``, so a register bit with its load enable
still fits there. ``s25`` lacks only its ``or2``. ``s21``, ``s22`` and
``s24`` are untouched. The ``axil`` cluster is untouched as well, and its
two flops are the only spare flops on ``axil_clk`` (chain 8), so a fix in
the register port's own clock domain takes them there.

Every cluster still holds its delay cell, 31 in the top, and every
bank-channel cluster of the partition its two, so a hold miss that a later
fix makes can be mended as section What they are for describes.

The spares that the change took left their tie nets, so the ties of
``sync`` and ``s25`` drive fewer loads than before. A used gate that needs
a constant on an input that it does not use can take it from one of these
nets, up to the limit of 8 loads. The ``tiehi`` of ``sync`` now holds only
the second spare flop's reset, so it has room for 7 high inputs.

.. include:: spare_tables_2.2.rst
   :start-after: .. begin eco2 ties
   :end-before: .. end eco2 ties

A further metal-only fix of the top starts from the final layout of
release 2.2, not from release 2.1's. Its mask comparison is then made
against the GDS of release 2.2, and the spares used by both changes count
as used.

What is signed off
==================

Both levels of release 5.1, ``edu_quad_dense`` and ``edu_top_dense``, pass a
whole run of the sign-off command on the layouts that these tables
describe. The partition's run comes first, because the top's ``levels``
check needs the partition's passing run on the GDS that the top merges, and
the top's power counts each partition at its own run's total.

.. include:: integration_tables.rst
   :start-after: .. begin verdicts
   :end-before: .. end verdicts

The sign-off command times the top with the partitions' Liberty views, so
the project's own flat timing through both levels, with both levels'
netlists and parasitics, gives the tightest figures.

.. include:: integration_tables.rst
   :start-after: .. begin slack
   :end-before: .. end slack

The open list (``signoff/pending``) has one row, a limit of the sign-off
command rather than of the block. The sky130 reference of the same RTL
is synthesized only and has no final netlist for the gate-level check to
simulate, so it stands as a 'tool:' row under its level, and the twelve
bench runs pass on its synthesized netlist instead.

These weaknesses are known:

- Flat timing counts every port budget from the same reference as these
  notes (section Clocks), resolved on the top's own registers. Its least
  setup slack is +0.169 ns, from ``sync_line`` at the slow corner, and its
  least hold slack +0.048 ns, at ``m_pix_tdata[44]`` at the fast corner in
  the functional mode (table above).
- The skew over every flop and SRAM clock pin is 0.547 ns at the slow
  corner, against the 0.7 ns that the plan allows (0.539 ns in release
  5.0).
- The hold of the neighbours at the typical and fast corners rests on the
  planned lag, 0.942 ns on ``core_clk`` and 1.1 ns on ``axil_clk``, because
  we have no fast figure for their trees.
- The static drop leaves out the TopMetal2 straps themselves (section
  Power), and no dynamic drop has been analysed. The clock gates of release
  3.0 make the current less even from cycle to cycle than in release 2.2.
- Density is unchecked and the block has no metal fill.
- The SRAMs have no memory test, and scan has been shown to shift, not to
  capture.
- The top's Liberty views leave out the crossings' maximum delays between
  the two clocks, so those paths are modelled tighter than the block's
  constraints make them, and in the functional mode they give the reset
  pins more margin than the constraints do (section Hand-off views).
- The kit's stricter antenna deck finds no marker on release 5.1's top GDS,
  and fails on a layout built to break it. Antenna values of the partition's
  own cells are left to the kit's deck.

Release 2.1
===========

Release 2.1 is release 2.2 without ECO 2, on the same partition. The
outline, pins, supply straps, clocks, resets, chains and tied SRAM pins are
those above, and so are the figures of static drop, clock arrival and port
delays, which the change did not move. Its pins are listed in
*Twinberry-EDU top pins, release 2.1*. Its verdicts and worst slack follow,
from *Sign-off of release 2.1, clean run*.

.. include:: integration_tables_2.1.rst
   :start-after: .. begin verdicts
   :end-before: .. end verdicts

.. include:: integration_tables_2.1.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Release 2.0
===========

Release 2.0 is release 2.1 without the spare cells, and it is built from
its own commit (60b538136b13). The outline, every pin with its shape, layer
and position, the supply straps, the SRAM places and the partitions' places
are the same in both releases, which the project's outline check holds on
both final layouts of release 2.1 against tables written from release 2.0's.
So its outline, pin and strap tables are those above, as is its table of
tied SRAM pins, and *Twinberry-EDU top pins, release 2.0* lists the same
pins as the pin page of release 2.1. What the layout
measures differs, and those tables of release 2.0 follow, from *Sign-off of
release 2.0, clean run*.

.. include:: integration_tables_2.0.rst
   :start-after: .. begin drop
   :end-before: .. end drop

.. include:: integration_tables_2.0.rst
   :start-after: .. begin strap drop
   :end-before: .. end strap drop

.. include:: integration_tables_2.0.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_2.0.rst
   :start-after: .. begin delays
   :end-before: .. end delays

.. include:: integration_tables_2.0.rst
   :start-after: .. begin chains
   :end-before: .. end chains

.. include:: integration_tables_2.0.rst
   :start-after: .. begin verdicts
   :end-before: .. end verdicts

.. include:: integration_tables_2.0.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Release 1.1
===========

Release 1.1 is the top after ECO 1 on the partition of release 1.0. It has
the same pins in the same order on the same edges and layers, the same
clocks, resets, chains and supply straps, and the same constraints. What
changes in release 2.x is the outline, and with it every pin position, the
strap count and the figures that the layout measures. Its tables follow, in
the order of the sections above, from *Sign-off of release 1.1, clean run*.

.. include:: integration_tables_1.1.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_1.1.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables_1.1.rst
   :start-after: .. begin straps
   :end-before: .. end straps

.. include:: integration_tables_1.1.rst
   :start-after: .. begin drop
   :end-before: .. end drop

.. include:: integration_tables_1.1.rst
   :start-after: .. begin strap drop
   :end-before: .. end strap drop

.. include:: integration_tables_1.1.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_tables_1.1.rst
   :start-after: .. begin delays
   :end-before: .. end delays

.. include:: integration_tables_1.1.rst
   :start-after: .. begin chains
   :end-before: .. end chains

.. include:: integration_tables_1.1.rst
   :start-after: .. begin ties
   :end-before: .. end ties

.. include:: integration_tables_1.1.rst
   :start-after: .. begin verdicts
   :end-before: .. end verdicts

.. include:: integration_tables_1.1.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Hand-off views
==============

``make handoff`` builds the views of release 5.1 into ``build/handoff/``
and reads every view back before it ends. The views come from the final
layouts of ``quad_dense`` and ``top_dense`` with their own sign-off runs,
and from the netlists that synthesis makes of ``rtl/``. Any other
``HANDOFF_RELEASE`` stops with a message that names the commit to build it
from, 512d160c5f81 for release 5.0 and 9637d617b5fc for release 4.1. In
the clone of *Sign-off of release 5.1, clean run* every view read back
within its tolerance: every output's worst slack within 0.01 ns of
sign-off's, no port more than 15.0 ps better than flat timing of the
hand-off's netlists and parasitics, and both LEF files as release 5.0's
outline tables give them. The manifest's
first line reads ``# Twinberry-EDU hand-off views, release 5.1, commit
a400b5919ae6+changes``, the change being the clean run's own rows of
``runs/signoff.csv``, committed unchanged at 81bea52.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Made from
   * - ``gds/``
     - ``edu_top.gds`` with the four partitions merged, ``edu_quad.gds``
     - the final layouts
   * - ``lef/``
     - ``edu_top.lef``, ``edu_quad.lef``
     - abstracts of the final layouts
   * - ``lib/``
     - ``edu_top_CORNER.lib`` in the functional mode,
       ``edu_top_shift_CORNER.lib`` in scan shift, and
       ``edu_quad_CORNER.lib``, each at the corners ``slow``, ``typ`` and
       ``fast``
     - timing models of the final layouts with the sign-off parasitics
   * - ``netlist/``
     - ``edu_top.v``, ``edu_quad.v``, and ``edu_top_sky130.v``, the sky130
       reference synthesis of the same sources
     - the final layouts, and synthesis
   * - ``spef/``
     - ``LEVEL_CORNER.spef``
     - the extraction of a passing sign-off run on these layouts
   * - ``sdc/``
     - ``LEVEL.MODE.CORNER.sdc``
     - the committed constraints, with the clock arrivals measured on the
       layout written in as numbers
   * - ``doc/``
     - ``port_table.rst``
     - the committed port table of the release, which must compare the
       synthesized netlists of this build
   * - ``eco/``
     - ``mask_list.txt`` and ``change_table.tsv``, in release 2.2 only (a
       new spin such as release 3.0 re-makes every mask)
     - the mask comparison of the top after ECO 2 with release 2.1, and
       the ECO's change table
   * - ``manifest.txt``
     - every file with its size, sha256 and the run that made it, and the
       read-back reports
     - the hand-off

The port table is kept as one page for each set of sources, since the
netlists differ between them. Releases 1.1, 2.0 and 2.1 share *Twinberry-EDU
port table, release 2.1*, release 2.2 has its own page, release 3.0
*Twinberry-EDU port table, release 3.0*, releases 4.0, 4.1 and 5.0,
whose sources are the same, *Twinberry-EDU port table, release 4.0*, and
release 5.1 *Twinberry-EDU port table, release 5.1*. Each page names its
netlists by the start of their sha256, and the hand-off takes the page of
the release that it builds and stops if a netlist of the build differs.
``make port-table-5.1`` writes the page of release 5.1, and the page of
releases 4.0 to 5.0 is kept as written at their commits.

The corners are those of the sign-off run: 1.08 V and 125 C, 1.2 V and
25 C, and 1.32 V and -40 C (the SRAM's fast view is at -55 C). The
manifest's first line names the release and the commit it was built from,
with ``+changes`` after the commit when the checkout held uncommitted
changes. The views of releases 1.0 to 2.2 are built from checkouts of
their own commits, as the README's release table gives them.

The folders of every release hold the same files under the same names, and
the cells keep their names in every release: the partition is ``edu_quad``
and the top ``edu_top``. Note that the GDS, LEF and Liberty of two releases
therefore define cells of the same name with other contents, so a die must
take every file of one release and none of another.

Release 5.1 against release 5.0
-------------------------------

Release 5.1 repairs four faults of the top (*Twinberry-EDU design review*,
rows K1 to K4). Closed lines drain in close order also when several of one
half wait, a ``sync_line`` in the cycle its half's drain finishes no longer
blocks the new line, every ``sync_frame`` starts a frame, and a
register-port reset no longer turns an access in flight into a write of
another register or answers the next access with the old one's result.
The partition is release 5.0's layout, and the top is laid out anew on
release 5.0's outline. For the integrator:

- The scan controller must keep a frame with no line at least 256 cycles
  long (*Twinberry-EDU interface*, section Sync inputs). Events stamped in
  such a frame are dropped and counted.
- After a register-port reset the first access gets its own result, and a
  write cut off by the reset writes its own register or nothing.
- Both LEF files keep their size, pins, shapes and obstructions. The
  partition's is the same file, and the top's changes only in the antenna
  figures of its pins.
- The top's netlist, Liberty values, SPEF and GDS change, and so do the
  measured arrivals in its SDC files. The partition's netlist, Liberty,
  SPEF and GDS stay, and the Liberty views keep every cell, pin and arc.
- The block draws 101.2 mW on the workload at the typical corner, 84.4 mA
  from ``VDD``, against 100.7 mW and 84.0 mA.
- The ``core_clk`` lag at the slow corner is 0.970 ns against 0.902 ns,
  since the new tree reaches the top's registers at 4.130 ns on average
  against 4.198 ns, closer to the plan's 4.158 ns. The ``axil_clk`` lag
  there is 0.784 ns against 0.756 ns.

Nothing else changes for the integrator: the outline, the floorplan, the
pins and their order, the clocks and modes, the port budgets in ns and the
reference they count from, the scan chains and the reset and test pins. A
die that took release 5.0 takes release 5.1's views in place of its own.

.. include:: integration_tables.rst
   :start-after: .. begin outline changes
   :end-before: .. end outline changes

The hand-off is compared with release 5.0's file by file below. The
comparison fails on any change of size, place, halo, pin or obstruction,
and ``make integration-tables-bad`` shows it failing on a top pin moved by
one track, on two partition pins swapped and on a partition moved up by one
row.

.. include:: integration_tables.rst
   :start-after: .. begin changes
   :end-before: .. end changes

Release 5.0 against release 4.1
-------------------------------

Release 5.0 places and routes release 4.1's synthesized netlists again on
a smaller die. The RTL, the constraints and the port table are release
4.1's, so the netlists keep every port, the Liberty views keep their cells,
pins and arcs, and the SDC files keep every command but the clock arrivals
that they measure. Everything that the layout gives is new: both LEF
files, the timing values, the SPEF and both GDS files. For the integrator:

- The die is 2,859.84 x 2,199.96 um (6.292 mm2) against 3,017.28 x
  2,320.92 um (7.003 mm2), still at 1.30:1. The partition is 1,176.00 x
  1,077.30 um against 1,254.72 x 1,137.78 um. The spine stays 503.04 um
  wide and the channel between the partitions 37.80 um tall, so the die
  shrinks by twice the partition in each direction.
- Both LEF files change in size, in the places of the signal pins, in
  their supply shapes and in their obstructions. Every signal pin keeps its
  edge, layer and shape, its place in the order along its edge and its
  distance to its neighbours, so the pins of one edge move together. On the
  top the west and east pins move 60.48 um down and the north and south
  pins 78.72 um to the west. The partition's pins move 30.24 um down its
  east edge and stay centred on its height.
- The partitions keep their orientations. ``u_quad0`` and ``u_quad1``
  stand 60.48 um lower, and ``u_quad1`` and ``u_quad3`` stand 78.72 um
  further west. Inside the partition the SRAMs keep their column and their
  orientations, with 10 um halos instead of 15 um. The column now stands
  one halo (10 um) east of the core's west edge, and banks 0 to 2 stand
  lower.
- The TopMetal2 straps keep their width of 6 um and their pitch of 60 um.
  The shorter die holds two fewer of each net, 36 of ``VDD`` and 37 of
  ``VSS``, and the first ``VSS`` strap is centred 19.98 um above the south
  edge instead of 20.46 um (section Power).
- The block draws 100.75 mW on the workload at the typical corner, 84.0 mA
  from ``VDD``, against 101.64 mW and 84.7 mA.
- The ``core_clk`` lag at the slow corner is 0.902 ns against 0.959 ns,
  because the new tree reaches the top's registers at 4.198 ns on average
  against 4.141 ns. Both arrivals lie within the 0.05 ns that the plan
  allows around 4.158 ns. The lag stays 0.942 ns at the other corners.
- The ``axil_clk`` lag at the slow corner is 0.756 ns against 0.986 ns,
  since the register port's tree now reaches its registers at 4.344 ns on
  average against 4.114 ns. The register port's budgets in ns are
  unchanged, and our constraints carry the new lag.

Nothing else changes for the integrator: the function, the clocks and
modes, the port budgets in ns and the reference they count from, the pins'
order, sides, layers, pitch and groups, the scan chains and the reset and
test pins. A die that took release 4.1 must take release 5.0's LEF files
and floorplan, and its wires to the block's pins follow the moves above.

.. include:: integration_tables_5.0.rst
   :start-after: .. begin outline changes
   :end-before: .. end outline changes

The hand-off is compared with release 4.1's file by file below. The
comparison holds every pin of both LEF files to its edge, order and
spacing, and ``make integration-tables-bad`` shows it failing on a top pin
moved by one track and on two partition pins swapped.

.. include:: integration_tables_5.0.rst
   :start-after: .. begin changes
   :end-before: .. end changes

Release 4.1 against release 4.0
-------------------------------

Release 4.1 keeps release 4.0's RTL, constraints, partition layout, pins,
budgets and period. Its top is laid out again, so the top's netlist, GDS,
SPEF and Liberty views are new, and with them the partition's Liberty
views, which are now timed on the sign-off extraction of the partition
instead of the router's own. The partition's GDS, LEF, netlist and SPEF are
release 4.0's, and so is the top's LEF. For the integrator:

- Nothing changes in the ports, the budgets in ns, the clocks or the
  modes. The ``core_clk`` lag is 0.959 ns at the slow corner (0.964 ns in
  release 4.0) and 0.942 ns at the others.
- The ``axil_clk`` lag at the slow corner is 0.986 ns, since the top's new
  tree reaches the register port's registers 4.114 ns after the pin on
  average (4.350 ns in release 4.0, 4.302 ns in release 3.0). The
  register port's budgets in ns are unchanged, and our constraints carry
  the longer lag, so the master's registers must still meet only 8.3 ns.
- The partition's clock-to-output arcs are 0.04 to 0.05 ns longer than in
  release 4.0's views, as flat timing finds them in the partition.
- The block draws 101.64 mW on the workload at the typical corner (101.54
  mW in release 4.0).
- The port budgets are checked against the same reference that these notes
  give, in sign-off on the views and in flat timing through both levels,
  and both pass (section What is signed off).

Release 4.0 has no hand-off that passed its own read-back: its views put
four chain outputs 0.052 ns better than flat timing, over the read-back's
0.05 ns, so a die must take release 4.1's hand-off.

Release 4.0 against release 3.0
-------------------------------

Release 4.0 is a new layout of release 3.0's RTL at the shorter period, so
the netlists, every Liberty view, the SPEF and both GDS files are new, and
every mask is re-made. For the integrator:

- ``core_clk`` must be 135 MHz or slower, at 7.407 ns. ``axil_clk`` stays at
  60 MHz and scan shift at 25 MHz.
- Both LEF files, the pins, the port budgets in ns (3.3 ns for the event
  stream, 3.75 ns for the drain, 4.6 ns for scan sync and 8.3 ns for the
  register port) and the lag at the slow corner are those of release 3.0.
- The SDC files differ in the period and the commands that derive from it
  (the scan pins' 40% share, the one-period bounds on the crossings and
  reset pins) and in the measured clock arrivals. At the typical and fast
  corners the ``core_clk`` outputs now hold 0.942 ns past our mean arrival
  instead of 1.1 ns (section Clocks).
- The power rises with the clock, as given below.

The block draws 101.54 mW on the workload run at the typical corner at 135
MHz, against 87.97 mW at 120 MHz: the top's own cells 22.91 mW and each
partition 19.66 mW (*Sign-off of release 4.0, clean run*). The per-rail
table under section Power gives release 4.1's 101.64 mW beside release
5.0's figure.

``make handoff`` of release 4.0 built every view from the 135 MHz
constraints in the clone of the clean run and stopped at its read-back: on
four chain outputs (``scan_out[0]``, ``[2]``, ``[4]`` and ``[6]``) the top's
fast-corner Liberty view reads setup 0.052 ns better than flat timing, over
the read-back's bound of 0.05 ns, with more than 3 ns of slack on each. Its
manifest, the file-by-file comparison with release 3.0 and the integration
tables were therefore not made for it. Release 4.1's hand-off replaces it,
and here it is compared with release 3.0's file by file.

.. include:: integration_tables_4.1.rst
   :start-after: .. begin changes
   :end-before: .. end changes

Release 3.0 against release 2.2
-------------------------------

Release 3.0 is a new spin, so the netlists, every Liberty view, the SPEF
and both GDS files are new, and every mask is re-made. Both LEF files, the
pins, the port budgets and their lag are those of release 2.2. Its file by
file comparison with release 2.2 is kept with release 3.0's tables.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 adds the folder ``eco/``. Both LEF files, every partition
view (``edu_quad.gds``, ``edu_quad.lef``, ``edu_quad_CORNER.lib``,
``edu_quad.v`` and the partition's SPEF) and the committed constraints are
those of release 2.1. These differ:

- ``edu_top.gds`` in the six masks of section ECO 2 (release 2.2).
- ``edu_top.v`` connects the seven used spares in place of their ties.
- The top's SPEF files and Liberty views carry the parasitics and timing
  of the changed layout, with the same pins and arcs.
- ``edu_top_sky130.v`` and ``port_table.rst`` come from the ECO 2 sources
  (*Twinberry-EDU port table, release 2.2*).

Release 2.1 against release 2.0
-------------------------------

Releases 2.1 and 2.2 keep release 2.0's abstracts. At their commits ``make
handoff-lef-compare`` held both LEF files of the release that the hand-off
built to those of release 2.0: the macro's size, and every pin with its
direction, layers and shapes. The LEF files of release 2.0 are rebuilt from
its committed outline tables, which hold the partition's LEF view and every
pin shape of the top's final DEF, into ``build/release-2.0/lef/``. Since
release 5.0 the same target holds both LEF files to release 5.0's own
outline tables, and ``make handoff-lef-compare-bad`` shows it failing on a
top pin moved by one track and on a partition one row taller. The other
files differ:

- ``edu_top.gds``, ``edu_quad.gds``, the netlists and the SPEF files hold
  the spare cells and the layouts placed and routed around them.
- The Liberty views have the same pins and arcs, with the timing of the new
  layouts.
- The SDC files differ only in the clock arrivals and lags that they
  measure on the new layouts. The committed constraints are the same.
- ``edu_top_sky130.v`` is the file of release 2.0 and 1.1, and
  ``port_table.rst`` has the same tables, because all three releases have
  the same sources.

Release 2.x against release 1.1
-------------------------------

Release 2.x differs from release 1.1 in these ways:

- The top's outline, every pin position and the number of supply straps
  follow the smaller die. Every pin stays on its edge. The stream pins on
  the west and east edges keep their order, layers and sizes. The pins on
  the north and south edges are placed afresh within the spine, so their
  order and layers differ (*Twinberry-EDU top pins* and *Twinberry-EDU top
  pins, release 1.1*).
- The partition is another layout with another outline and its own
  views, so ``edu_quad.gds``, ``edu_quad.lef``, ``edu_quad_CORNER.lib`` and
  ``edu_quad.v`` all differ from release 1.1, whose partition views were
  those of release 1.0.
- The top is placed and routed afresh from the patched sources, not
  changed by an ECO, so its netlist is the top's synthesis of those sources
  with scan, the clock tree and the repairs of its own layout.
- The SDC files differ only in the clock arrivals and lags that they
  measure on the new layout. The committed constraints are the same.

Timing views
------------

The shift views let the die time its scan chains through the block. In
them ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz,
so they hold the arcs from ``scan_in`` to the first flop of each chain, from
the last flop to ``scan_out``, and the resets as the tester drives them.
The functional views have ``scan_en`` and ``test_mode`` low, and the die
should hold them so by case analysis, because the views still carry setup
and hold arcs on those two pins.

Each view is written in a session that has one mode and one corner loaded.
With several corners loaded the fast view would get the slow corner's
delays, and its hold figures would look better than they are. The arcs
carry no on-chip variation, so the die should time them with the 5% early
and late cell derate of our constraints, as the read-back does.

The writer times each clock-to-output table at some of its points only,
and raises the late values by the largest error that this leaves, up to
18 ps at the slow corner. The hand-off therefore times every point of each
table again with the sign-off timer, on the hand-off netlist and SPEF, and
writes those tables in place of the writer's, with nothing added. The arcs
from the inputs keep the writer's tables.

One bound is not in the functional views. Our constraints bound the path
from each reset pin to its synchronizer at one ``core_clk`` period without
the clock's latency. A view can only give the reset pins a recovery arc
that counts our clock tree, so they read about 4 ns better on the views
than in flat timing. The die should not spend that margin on its reset
wiring.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - sign-off verdict
     - PASS for each level, on the very DEF, constraints and partition
       views that the hand-off uses
   * - each level timed from its hand-off netlist, LEF, Liberty, SPEF and
       SDC, in both modes at each corner
     - every instance bound, nothing unmatched, worst setup and hold within
       2 ps of sign-off
   * - each of the top's six Liberty views timed alone, in a wrapper that
       holds the block as one instance, with the hand-off SDC of its mode
       and corner
     - the worst output setup and hold within 0.01 ns of sign-off, and no
       port better than in flat timing of the hand-off netlists and SPEF by
       more than 0.05 ns (the reset pins in the functional mode aside)
   * - abstracts
     - the LEF pins and the pins of each mode's three Liberty files equal
       the netlist's ports
   * - both LEF files against release 5.0's outline tables
     - the macro's size, and every signal pin with its direction, layer and
       shape, as the tables give them
   * - top GDS
     - four routed ``edu_quad``, each equal to ``edu_quad.gds``
   * - sky130 netlist
     - every instance bound

The views differ from sign-off by the interpolation of their tables, a few
picoseconds. They differ from flat timing by up to about 0.04 ns on the
scan outputs, whose last flops sit in the partitions and reach the top's
views through the partition's own views. ``make handoff-bad`` shows each
check failing on a broken input, among them a fast shift view that carries
the slow corner's arcs.

Rebuilding the views
====================

Everything rebuilds from a checkout with the installed tools and kits.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-compact``
     - the synthesized netlists of both levels from the patched sources, in
       ``build/eco1/synth/``
   * - ``make quad_compact-finish quad_compact-views``
     - the compact partition's final DEF, netlist and GDS, its LEF and its
       Liberty at three corners
   * - ``make top_compact-finish top_compact-gds``
     - the compact top's final DEF, netlist and GDS, with the partitions
       merged in
   * - ``signoff run signoff/edu_quad_compact.toml``, then
       ``signoff run signoff/edu_top_compact.toml``
     - the whole sign-off of each compact level, with its parasitics and
       timing, in ``build/signoff/``
   * - ``make synth-eco2``, then ``make eco2-finish eco2-gds``
     - the netlist of the ECO 2 sources, and the top after ECO 2 with its
       final DEF, netlist, change table and GDS in ``build/eco2/final/``
   * - ``signoff run signoff/edu_top_compact_eco2.toml``
     - the whole sign-off of the top after ECO 2
   * - ``make mask-compare``
     - the mask list of release 2.2 against release 2.1
   * - ``make quad_dense-finish quad_dense-views`` and ``make
       top_dense-finish top_dense-gds``
     - the layouts of release 5.0, the partition with its LEF and Liberty
       and the top with the partitions merged in
   * - ``signoff run signoff/edu_quad_dense.toml``, then
       ``signoff run signoff/edu_top_dense.toml``
     - the whole sign-off of each level of release 5.0
   * - ``make handoff``
     - the hand-off views of release 5.0 in ``build/handoff/``: GDS, LEF,
       Liberty in both modes, netlist, SPEF, SDC and the port table, each
       read back
   * - ``make handoff HANDOFF_RELEASE=4.1``
     - a message that names the commit at which release 4.1 is handed off
   * - ``make handoff-lef-compare``
     - both hand-off LEF files held to release 5.0's outline tables
   * - ``make integration-tables RELEASE_4_1_BUILD=DIR
       RELEASE_4_1_HANDOFF=DIR``
     - the tables of these notes and *Twinberry-EDU top pins*, after the
       sign-off runs, the project's own scripts on release 5.0 and ``make
       handoff``, against release 4.1's build and hand-off
   * - ``make integration-tables INTEGRATION_LEVEL=edu_top_compact``
     - the tables of section Release 2.1 and *Twinberry-EDU top pins,
       release 2.1*, after ``make compact-checks``
   * - ``make spare-tables``
     - the spare cluster tables of section Spare cells for a later ECO, from
       both compact levels' final DEFs
   * - ``make spare-tables-2.2``
     - the spare tables of section ECO 2 (release 2.2), from the top's final
       DEFs before and after the ECO and its change table
   * - ``make quad-finish quad-views``, ``make top-finish top-gds`` and
       ``make eco-finish``
     - the layouts of release 1.x: the partition, the release top and the
       top after ECO 1
   * - the commands from ``make synth-compact`` to ``make handoff`` in a
       checkout of 60b538136b13
     - the layouts, sign-off runs and hand-off views of release 2.0
   * - ``make signoff``
     - every level from a clean checkout to GDS, the sign-off command on
       each and then the own scripts on all four IHP tops

After a change to the layout the order matters. The sign-off runs and the
own scripts come before ``make integration-tables`` and ``make handoff``,
which refuse a DEF that the sign-off runs have not judged. The partition's
run comes before the top's, because the top's ``levels`` check needs the
partition's passing run on the GDS that the top merges.
