=============================
Layout of release 5.1's top
=============================

Release 5.1 lays out ``top_dense`` anew from the mended RTL (*Function of
release 5.1's repairs of the top*), on release 5.0's outline tables, with
release 5.0's partition. The partition's synthesized netlist is release
5.0's byte for byte (sha256 081cc522882c), so its layout, views and LEF are
too (DEF 9aa93f7a087e, GDS 140f4fbf94d8). We chose a new layout over an ECO
of the routed release-5.0 top: the close queue adds about 530 cells to the
tracker, the top's layout runs in about ten minutes, and the same flow had
already closed this outline. The ECO levels ``edu_top_dense_eco3`` and
``edu_top_sky130_eco3`` were therefore not used.

One setting changed with the RTL. Release 5.0's top aimed its root delay
with release 4.1's offset between the flow's extraction and sign-off's
(0.045 ns), read 4.176 ns for sign-off and got 4.199 ns, 0.041 ns above its
target of 4.158 ns. ``flow/top_dense/settings.mk`` now sets
``ARRIVAL_EXTRACTION_OFFSET`` to the 0.068 ns that release 5.0 showed.

The top was laid out twice. The first layout, of the RTL at 1a7bb83 (working
build at 06b3329), passed every sign-off item but ``record``, whose rows
still held release 5.0's cell count, and a clean run at 37c4fc2 repeated it
byte for byte (DEF 437bb2812014, GDS fe00a346fe74). CI then found the
register file's acknowledge fault at the sky130 period, and the top was laid
out again from 7b0a41d with no change of setting. That layout is the
release's: DEF e570859d8c72 and GDS 8fb6e7c3815f, in the working build and
in the clean run (*Sign-off of release 5.1, clean run*).

.. image:: pictures/edu_top_dense_5.1.png
   :width: 500

.. list-table:: The top's own flow reports and sign-off
   :header-rows: 1

   * - Figure
     - Release 5.0
     - First layout (1a7bb83)
     - Release 5.1 (7b0a41d)
   * - synthesized cells of the top (sign-off's count), clock gates
     - 14,865, 61
     - 15,451, 61
     - 15,500, 67
   * - placed instances, routed (flow)
     - 23,054
     - 23,777
     - 24,602
   * - cell area, routed (flow)
     - 568,693 um2
     - 580,044 um2
     - 585,721 um2
   * - flow's mean ``core_clk`` arrival, and its estimate for sign-off
     - 4.015 ns, 4.176 ns
     - 3.977 ns, 4.169 ns
     - 3.949 ns, 4.150 ns
   * - mean arrival at the top's registers on sign-off's extraction (own
       clock-insertion script, slow corner)
     - 4.199 ns
     - 4.147 ns
     - 4.131 ns
   * - router violations, global-route overflow
     - 0, none
     - 0, none
     - 0, none
   * - sign-off setup, slow corner
     - +0.166 ns (``sync_line`` to ``u_tracker.line_event``)
     - +0.155 ns (the same path)
     - +0.169 ns (the same path)
   * - sign-off hold, fast corner
     - +0.045 ns
     - +0.046 ns
     - +0.048 ns
   * - sign-off power at the typical corner, whole block
     - 100.75 mW
     - 101.21 mW
     - 101.23 mW

The worst setup path is still the scan-sync input into the tracker's first
flop. Its budget counts from the neighbours' fixed 5.1 ns of insertion, so
a tracker flop clocked earlier loses margin, and the mean arrival moved
down towards its 4.158 ns target. The whole block's power rose by 0.49 mW,
all of it in the top's own cells (23.22 against 22.73 mW): registers +0.37
mW and the clock network +0.11 mW, for 70 flops more (6,352), nearly all of
them the close queue's. In the first layout synthesis put no clock gates on
the register port's 32 request data flops, whose enable it called late. The
final RTL's synthesis gates them again (67 clock gates against 61), which
did not bring the power back.

The flow's own finish report read hold in the shift mode at the fast corner
as -0.006 ns in the first layout and -0.013 ns (TNS -0.055 ns) in the
final one. Sign-off, which times each corner alone on its own extraction,
reads +0.093 ns there, so nothing was repaired.

The strict antenna deck found no marker on the final GDS (``make
antenna-strict CHECK_LEVEL=edu_top_dense``, 25 min, working build):
``pass strict antenna deck: no marker on build/top_dense/final/edu_top.gds``.
