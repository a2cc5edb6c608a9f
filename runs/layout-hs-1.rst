=====================================
Layout of the speed grade, first runs
=====================================

Release 4.0 takes release 3.0's RTL, settings and outline to a ``core_clk``
period of 7.407 ns. Its layout levels are ``quad_hs`` and ``top_hs``, whose
settings include release 3.0's (``flow/quad_lp``, ``flow/top_lp``). Every
run below was made in our own build on 8 threads unless it says otherwise,
from the netlists that ``make synth`` builds from rtl/ with the head's
SDCs. The run record *Release 3.0's layouts at 7.407 ns* gives the analysis
that these runs start from, and *Read-path clock offset, first partition*
the partition's clock change.

.. image:: pictures/edu_top_hs.png
   :width: 600

.. image:: pictures/edu_quad_hs.png
   :width: 400

Release 3.0's settings at 7.407 ns
==================================

The first pass changed nothing but the constraints (commit 217eb71). The
partition routed with no overflow and missed only its SRAM reads, as the
analysis predicted:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from g_bank\[3\].u_bank.u_ram.u_macro/A_CLK
     to g_bank\[3\].u_bank.read_data\[8\]$_DFF_P_/D, with slack -0.124.
   setup WNS     -0.120 ns
   hold WNS      0.114 ns

The scorer's three paths that read -0.021 ns on release 3.0's layout closed
in repair, so no RTL change was needed there. With the read-data flops
clocked 0.45 ns after their SRAM (``SRAM_READ_OFFSET``, commit 9e97321) the
partition's worst setup is +0.296 ns at the slow corner and hold +0.114 ns.

The top stopped at its first global route, 9 tracks over on single gcell
edges:

.. code-block:: text

   Error: route.tcl, 83 global route overflows by 9 tracks, gcell 173 160 at
     (1245.60, 1152.00) um: Metal4 18 of 17 tracks; vertical edge 1 over

Drain outputs at the east mouth
===============================

The analysis showed the drain outputs 0.505 ns short at the top and 0.618
ns short flat, with 2.2 to 3.0 ns of hold cells on each output at the slow
corner. We held the output skid buffer's main register, its valid and ready
flops and its two clock gates in a fence at the east channel's mouth (a
``dbRegion`` with its group, 320 um long, the channel's soft blockage
shortened to meet it), with the drain's spare anchor following them into
the mouth. Placement and the spares check passed (reach 229.4 um). The
global route did not:

.. code-block:: text

   Global route overflow: 1494 tracks     (main register and its D multiplexers in the fence)
   Global route overflow: 2726 tracks     (main register alone, its multiplexers in the spine)
   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
     up to 356% near (2635.2, 1108.8) um

The channel is 37.8 um tall and its rows hold the stream's 73 wires on
Metal3 and Metal5 with no room left over. The fence put the registers, their
clock and reset wiring, the hold cells that the fast corner asks for (which
join no group, so the repair placed them outside the fence and ran their
wires back over it) and the port buffers into the same few gcell rows. The
move also does not shorten the outputs' own window: the hold that the
neighbour needs at the fast corner must be bought with cell delay whichever
way the register stands, and that delay costs about 2.75 times as much at
the slow corner. The fence was taken out again, and the window was closed
by its cause instead (below). A separate register slice between the skid
buffer and the pins would add a cycle, 150 flops and the same channel
crowding for no gain in the window, so release 4.0 has none.

Hold lag at the other corners
=============================

The top's SDC adds the lag of 5.1 ns less the mean ``core_clk`` arrival to
every input and, as a hold requirement, to every output. The slow corner
measures the mean. Release 1.x set the other corners to a planned arrival of
4.0 ns, so the fast corner asked 1.1 ns of hold at the drain outputs, while
the tree has been held to a mean of 4.158 ns since release 3.0 (design
review, row L5) and the integrator is given a lag of 0.942 ns. The planned
arrival of ``core_clk`` is now 4.158 ns, so every corner asks the lag that
the hand-off states. The register port's clock keeps 4.0 ns. With that and
the drain outputs padded to 0.10 ns of hold on extracted wires (0.18 ns in
release 3.0), a trial route of the top ended at +0.087 ns of setup and
+0.061 ns of hold in the flow's own timing, with the drain outputs inside
their window.

Routing the top
===============

Each later top run stopped at a global route 1 to 32 tracks over, always on
single gcell edges at the edges of the spine's adjusted regions, where the
router keeps tracks back even at no adjustment. Route-stage trials from one
placed and clock-tree database (4 threads each) found each place:

.. list-table::
   :header-rows: 1

   * - Settings
     - First global route
     - Where
   * - release 3.0's
     - 9 tracks over
     - gcell 173 160, the upright region's first column in the west channel
   * - upright region 4 gcells out
     - 2 tracks over
     - gcell 170 162, the same column, 4 gcells out
   * - upright region 8 gcells out
     - 1 track over
     - gcell 174 158, the spine's row next to the channel
   * - corner cells held to 30 %
     - 32 tracks over
     - west channel, the ingress skid buffer pushed into it
   * - regions 2 gcells short of the channels
     - 9 tracks over
     - gcells 200 to 214, row 321, the register port's pins at the north
       edge
   * - and 2 gcells short of the die's edges
     - 0, then 27 over after repair at a 0.15 ns margin
     - the west channel's mouth
   * - the same, repair on the global routes at 0.3 ns
     - 0 at every route
     - none

The committed settings (``flow/top_hs/settings.mk``, commit 445e9f3) are the
last row: the spine's regions stop 14.4 um short of the channels and two
gcells short of the die's edges, the upright region starts 8 gcells out,
setup repair after the tree aims at 0.15 ns and on the global routes at
0.3 ns. The spare clusters look for whitespace within 30 um of their grid
points (reach 215.9 um) and the anchors within 60 um. The whole top built
from those settings repeated the trial exactly:

.. code-block:: text

   Global route overflow: 0 tracks
   Global route overflow after repair: 0 tracks
   ...
   Global route overflow in detailed routing of the root delay: 0 tracks
   [INFO DRT-9903] check_drc: 0 violations.
   setup slow    0.087 ns  TNS 0.000 ns
   hold  fast    0.061 ns  TNS 0.000 ns

Sign-off of that top (``signoff run signoff/edu_top_hs.toml`` in our own
build) passed ``slack`` (48 of 48), ``bench``, ``lvs``, ``ir`` and ``power``,
and failed ``electrical`` on six pins of the scan enable's tree at the slow
corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew12841/A 1.141 ns (at most 1),
     u_drain.u_stream.u_spare_gate.u_cell/SCE 1.139 ns (at most 1)

Case analysis holds the scan enable in every mode, so no repair sizes its
tree. The route stage now sizes the trees of ``scan_en`` and ``test_mode``
for their routed wire as it sizes the tie trees (``CONSTANT_PORTS``, commit
37f2764), 15 cells up, among them ``scan_enable_buffer_0_1023`` from
``buf_2`` to ``buf_8`` on 1,597 um. The top's timing in the flow is
unchanged, +0.088 ns setup and +0.061 ns hold. Final layouts of this run:
partition DEF e9c3835210fe and GDS 8ea1e019d0fd, top DEF 2e090d5ae28c and GDS
5a0a6ba34cca. The sign-off of release 4.0 is recorded in *Sign-off of release
4.0, clean run*.

Not done
========

The east-mouth fence was not taken, and no separate drain slice was added,
for the reasons above. No run tried a register stage at the west mouth for the
event inputs, so the event path's spare cycle is unspent.
