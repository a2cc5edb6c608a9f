======================================
Power of release 2.2 by unit and group
======================================

Release 2.2 draws 111.414 mW on the workload run at the typical corner. The
top's own cells take 34.422 mW and each of the four partitions 19.248 mW.
This record breaks that figure down before the low-power spin changes
anything. It reads the clean sign-off run of release 2.2 (*Sign-off of
release 2.2, clean run*, commit e6a74470718e): the runs of
``edu_top_compact_eco2`` on the top's DEF 2f76ebc72878 (the routed 2.1 top
00d660234101 after ECO 2) and of ``edu_quad_compact`` on the partition's DEF
a900764293b8. Each run's instance power and the pin activity that sign-off
computed it with, over the workload's steady window (47,166 to 209,313 ns),
are joined with the nets and extracted capacitance of the run's final
layout. ``make power-table-2.2`` writes the full tables (*Workload power of
edu_top_compact_eco2 and edu_quad_compact*). ``make power-analysis`` takes
any top run and partition run (``POWER_TOP_RUN``, ``POWER_PARTITION_RUN``),
so the same script will read release 3.0's.

How the figures are split
=========================

Each cell goes to one group, as sign-off groups them. The clock network is
every cell on the way from a clock port to a clock pin (of a register, an
SRAM or a partition), through buffers, inverters and the clock pins of clock
gates, traced on the layout's nets. Registers are the other flip-flops and
latches, macros the SRAMs, and every other cell is combinational. Internal
and switching power go to the group and leakage to a column of its own.
Cells whose names carry an RTL instance go to that unit. An unnamed clock
buffer goes with the clock gate above it, or with its bank when it clocks
only an SRAM and its read-data flops, and otherwise into the clock tree. An
unnamed buffer or inverter off the clock network goes with the first named
cell that drives it.

A net's switching power is 0.5 x C x V^2 x the driver's transitions a
second, with C the pins' and the extracted wire's capacitance at the typical
corner (the run's port loads included) and V = 1.2 V. Over the nets that
cells drive this gives 8.344 mW in the top and 6.172 mW in the partition,
sign-off's switching figures to within 0.001%. Every sum agrees with the
run's report to 0.01% or better, and the analysis fails above 1%:

.. code-block:: text

   top: unit table  111.414  111.414  +0.000%  edu_top_compact_eco2/report.json  pass
   top: clock network, leakage included  6.589  6.589  +0.000%  edu_top_compact_eco2/report.json  pass
   top: registers, leakage included  22.652  22.652  +0.000%  edu_top_compact_eco2/report.json  pass
   top: nets that its cells drive, 0.5 C V^2 x toggle rate  8.344  8.344  -0.000%  edu_top_compact_eco2/report.json  pass
   partition: clock network, leakage included  4.846  4.846  -0.000%  edu_quad_compact/report.json  pass
   top: each partition as the top's run counts it  19.250  19.248  +0.010%  edu_quad_compact/report.json  pass
   POWER ANALYSIS PASS

``make power-analysis-bad`` shows the check failing on an instance table
cut by 100 lines and on a report whose total is 2% above its cells.

Where the power goes
====================

.. list-table:: Groups, mW
   :header-rows: 1

   * - Group
     - Top's own cells
     - Partition
     - Four partitions
     - Chip
   * - Clock network
     - 6.588
     - 4.846
     - 19.384
     - 25.972
   * - Registers
     - 22.648
     - 8.085
     - 32.340
     - 54.988
   * - Combinational
     - 5.179
     - 4.975
     - 19.900
     - 25.079
   * - SRAMs
     - 0
     - 1.336
     - 5.344
     - 5.344
   * - Leakage
     - 0.008
     - 0.006
     - 0.024
     - 0.032
   * - Total
     - 34.422
     - 19.248
     - 76.992
     - 111.414

The partition's scorer is by far the largest unit. Its 8.511 mW are
4.298 mW of multipliers and adders, 3.222 mW of registers (the products
alone 2.092 mW) and 0.990 mW of clock gates and the buffers below them.

.. list-table:: The largest units on the chip, partition units four times, mW
   :header-rows: 1

   * - Unit
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Total
   * - Scorer (partition)
     - 3.960
     - 12.888
     - 17.192
     - 0
     - 34.044
   * - Banks 0 to 3 with their SRAMs (partition)
     - 1.744
     - 11.800
     - 0.928
     - 5.344
     - 19.816
   * - Clock tree (partition)
     - 10.512
     - 0
     - 0
     - 0
     - 10.512
   * - Queues 0 to 3 (top)
     - 0.313
     - 10.445
     - 0.739
     - 0
     - 11.502
   * - Ingress (top)
     - 0.295
     - 3.656
     - 2.272
     - 0
     - 6.223
   * - Clock tree (top)
     - 5.925
     - 0
     - 0
     - 0
     - 5.925
   * - Drain merger (top)
     - 0
     - 3.698
     - 0.389
     - 0
     - 4.088
   * - Selector (partition)
     - 0.984
     - 1.740
     - 0.656
     - 0
     - 3.380
   * - Register file (top)
     - 0
     - 2.558
     - 0.006
     - 0
     - 2.564
   * - Drain (partition)
     - 1.080
     - 1.200
     - 0.184
     - 0
     - 2.464

The ingress's 6.223 mW hold 2.005 mW of repair buffers, most of them on the
``track_entry`` bus to the 32 queue entries. Spare cells take 0.322 mW in
the top and 0.202 mW in each partition, 1.130 mW in all, and all of it is
the spare flops' clock.

Registers and their clocks
--------------------------

A least-squares fit over the 5,501 ``sg13g2_sdfrbpq_1`` flops of the top
gives a flop's internal power as 4.94 uW for each clock pulse per cycle plus
4.90 uW for each D toggle per cycle (R2 0.960). The partition's 2,826 give
4.91 and 5.08 uW (R2 0.987). A D toggle costs as much as a clock pulse, and
it costs that behind a closed gate too: the gate holds the clock low, and
the cell's Liberty charges a D toggle while the clock is low. These two figures make the estimates
below.

.. list-table:: Registers by gating state
   :header-rows: 1

   * - Level
     - Registers
     - Gate
     - Bits
     - mW
     - uW a bit
   * - top
     - enable
     - none
     - 2,025
     - 11.300
     - 5.58
   * - top
     - queue entries
     - RTL gates, open 3.1%
     - 3,328
     - 8.000
     - 2.40
   * - top
     - no enable
     - none
     - 456
     - 2.339
     - 5.13
   * - top
     - enable
     - synthesis
     - 160
     - 0.691
     - 4.32
   * - top
     - spare flops
     - none
     - 62
     - 0.322
     - 5.19
   * - partition
     - enable
     - synthesis
     - 2,316
     - 4.266
     - 1.84
   * - partition
     - no enable
     - none
     - 626
     - 3.286
     - 5.25
   * - partition
     - enable
     - none
     - 61
     - 0.333
     - 5.46
   * - partition
     - spare flops
     - none
     - 38
     - 0.202
     - 5.32

The top's 3,328 queue-entry flops sit behind the 32 RTL gates, which open in
3.1% of cycles, yet cost 8.000 mW. Their D pins toggle 0.458 times a cycle
because ``track_entry`` reaches every entry of all four queues, so 7.47 mW
of it is D toggles (3,328 x 0.458 x 4.90 uW). The top's 22 synthesis gates
on ``u_ingress.u_port.spare_data`` take ``s_evt_tvalid`` as their enable,
which the workload holds high, so they never close. In the partition
synthesis put 422 gates on 74 enable nets, 5.5 flops a gate. The bank
pipeline registers (``written_1``, ``written_2``, ``read_data``, the stage
addresses and increments) are ungated flops clocked in every cycle, while
their stage is valid in 16.5% of cycles.

.. list-table:: Clock network by kind, mW
   :header-rows: 1

   * - Kind
     - Top cells
     - Top mW
     - Partition cells
     - Partition mW
     - Chip mW
   * - Clock gates in the RTL
     - 32
     - 0.070
     - 1
     - 0.002
     - 0.078
   * - Clock gates from synthesis
     - 28
     - 0.100
     - 422
     - 1.097
     - 4.488
   * - Tree buffers and inverters above the gates
     - 439
     - 5.832
     - 191
     - 2.628
     - 16.344
   * - Tree buffers and inverters below the gates
     - 656
     - 0.445
     - 980
     - 0.698
     - 3.237
   * - SRAM leaf buffers
     - 0
     - 0
     - 28
     - 0.421
     - 1.684
   * - Buffers to the partitions
     - 6
     - 0.093
     - 0
     - 0
     - 0.093
   * - Root delay cells
     - 11
     - 0.049
     - 0
     - 0
     - 0.049
   * - Total
     - 1,172
     - 6.589
     - 1,622
     - 4.846
     - 25.973

The nets with most switching power are the tree's own nets in both levels
(28.5 uW on ``clknet_8_0_0_core_clk`` in the top, 28.7 uW on
``clknet_1_0_0_core_clk`` in the partition), and the cells with most
internal power the four SRAMs (286 to 387 uW) and the tree's
``sg13g2_buf_16`` cells at about 17.5 uW each.

The plan's candidates against the table
=======================================

Each figure is what the candidate could move on the chip, partition figures
four times. It is a first estimate from the fit above and the activity of
release 2.2, not a prescription, and the candidates overlap, so their
figures do not add.

.. list-table::
   :header-rows: 1

   * - Candidate
     - What the table shows
     - Could move (mW)
   * - Wide buses toggling where nothing takes them
     - Queue entries: 7.47 mW of D toggles, plus 2.194 mW on the
       ``track_entry`` nets and their repair buffers. If each queue's
       entries saw only their own quadrant's events, about three quarters
       of both would go, less what the split costs. In the partition, the
       scorer's accumulator and scores see D toggles that they do not load,
       0.33 mW a partition.
     - about 7, and 1.3
   * - Registers loaded in cycles with no valid data
     - Bank pipeline flops (368 bits without ``read_data``) clocked in
       every cycle for a stage valid in 16.5%: 368 x 4.91 uW x 0.835 =
       1.51 mW a partition. ``read_data`` would add 0.52 mW a partition,
       but sits on the SRAM leaf (leaf skew 0.1 ns). The top's queue output
       registers (416 bits, loaded in about 22% of cycles) 1.6 mW. The
       products' D pins toggle 0.446 a cycle against 0.347 at Q, so about a
       fifth of the multipliers' activity falls in cycles that load nothing,
       up to 0.95 mW a partition.
     - 6.0 (+2.1), 1.6, up to 3.8
   * - Clock gates too fine, too far, or missing
     - Missing: the top's other ungated groups (skid buffers of the drain
       merger and crossbar, register file, tracker) 8.5 mW at a load rate
       taken as twice their Q toggle rate, and 0.84 mW a partition outside
       the bank pipeline. Always open: the 22 gates on
       ``u_port.spare_data``, 0.69 mW. Too fine: 422 gates for 74 enables
       in the partition cost 1.097 mW, about 2.6 uW a gate, and one gate an
       enable would save most of that, less the buffers that then come below
       each gate. Too far: the tree below the top's gates takes 0.445 mW in
       all.
     - 8.5 + 3.4, 0.7, 2 to 3, under 0.4
   * - Clock tree beyond its need below the root
     - 1,622 clock-network cells for 3,041 registers and 4 SRAMs. The tree
       above the gates serves about 2,600 pins in the top (5.832 mW) and
       1,150 in each partition (2.628 mW), some 2.2 uW a pin. Every ungated
       flop that moves behind a gate takes a pin off it, so this moves with
       the two rows above. The cells' own internal power, 2.72 mW in the top
       and 1.20 mW a partition, is what sizing the tree could reach.
     - 3 to 6, with the gating
   * - Spare flops
     - 214 ungated spare flops, 1.130 mW. A gate per cluster with its enable
       tied off, retied in metal for a used spare, would leave the gates'
       own clock pins, about 2.6 uW for each of the 107 clusters (31 in the
       top, 19 in each partition).
     - about 0.8
   * - SRAM ports enabled without an access
     - The SRAMs' enables are high in 16.5% of cycles, exactly when their
       bank's stage 1 is valid, and the SRAM model draws no clock power with
       the enable low.
     - 0
   * - Cells larger than their paths need
     - Data buffers and inverters of drive 2 and up: 2.74 mW in the top,
       0.42 mW a partition. The 394 ``sdfrbpq_2`` flops of the top draw the
       same clock power as ``sdfrbpq_1`` (5.21 uW a flop with D quiet).
     - 0.5 to 1
   * - Root delay cells (design review, row L5)
     - 11 cells in the top, 0.049 mW. Not a candidate: they set the mean
       arrival that every port budget keeps.
     - excluded

The spin needs 11.4 mW. The three largest items are the queue-entry data
broadcast in the top (about 7 mW), the ungated registers of the top (about
10 mW with the queue outputs) and the bank pipeline flops clocked in every
cycle (6.0 mW), and the clock tree above the gates follows the second and
third.

What was not checked
====================

The activity comes from a run without cell delays, as sign-off's note says,
so glitch power is in neither sign-off's figures nor these. The estimates
are first-order: they take the fit, the activity and the tree as they are,
and none was tried on a netlist. Sign-off counts no power for the nets that
ports and partition pins drive, 0.092 mW in the top and 0.016 mW in each
partition, and these tables leave them out of the sums as well. Only the
typical corner was read, since power is signed off there.
