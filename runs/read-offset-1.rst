=========================================
Read-path clock offset, first partition
=========================================

Release 4.0 runs ``core_clk`` at 7.407 ns, and the SRAM read into the
read-data flops cannot close there with the flops clocked together with their
SRAM. This record holds the budgets that the offset window of the
specification (*Twinberry-EDU specification*, read-path clock offset) is
derived from, and the first speed-grade partition built with the offset. The
partition was synthesized from rtl/ of commit 1e0c1a9 (rtl/ is unchanged at
b133bdb) and laid out with the flow of commit 9e97321 on 4 threads. The read
offset check is that of commit 4dc5fca.

What was run
============

Release 3.0's partition was timed from its own sign-off run (layout and
extraction of ``edu_quad_lp`` at commit 7f83e79) with the constraints of
release 4.0. The speed-grade partition was built twice from the same netlist,
once as committed and once without the offset in a build folder of its own,
and sign-off timing was run on each:

.. code-block:: text

   make synth LEVEL=edu_quad
   make quad_hs-finish quad_hs-views THREADS=4
   signoff run signoff/edu_quad_hs.toml --only timing -j 4 --out build/so_timing
   make partition-leaf-skew partition-leaf-skew-bad CHECK_PARTITION_SIGNOFF=build/so_timing THREADS=4

   make quad_hs-finish BUILD=build/no_offset QUAD_HS_NETLIST=build/synth/ihp-sg13g2/edu_quad.v \
       SRAM_READ_OFFSET= THREADS=4
   signoff run signoff/edu_quad_hs.toml --only timing -j 4 \
       -D layout=build/no_offset/quad_hs/final/edu_quad.def --out build/no_offset/so_timing

``scripts/read_budget.tcl`` gives, for each bank, the read's setup and hold,
clock to ``A_DOUT``, the offsets, and the worst slack of the paths out of the
read-data flops by endpoint and into them by startpoint. It was run in
OpenROAD for each layout at the three corners in both modes, from the
repository's root:

.. code-block:: text

   READ_BUDGET_CORNER=slow_1p08V_125C READ_BUDGET_MODE=func \
   READ_BUDGET_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
   READ_BUDGET_LAYOUT=build/so_timing/layout/final.odb \
   READ_BUDGET_SPEF=build/so_timing/parasitics/slow_1p08V_125C.spef \
   READ_BUDGET_OUT=build/read_budget/head_func_slow.tsv \
   openroad -exit -no_init -no_splash scripts/read_budget.tcl

Cause
=====

In release 3.0 at 7.407 ns every bank's read misses by 0.115 to 0.117 ns at
the slow corner. The comparison build at the head misses by 0.112 to 0.122 ns,
and sign-off fails it on exactly the 128 read-data flops:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12196 ns (at least 0), g_bank[3].u_bank.u_ram.u_macro/A_DOUT[30] to
       g_bank[3].u_bank.read_data[30]$_DFF_P_/D; 128 of 6761 endpoints miss, by 14.03 ns in all

Clock to ``A_DOUT`` is 6.93 ns with the derate at every bank, the flop's setup
0.32 ns and the wire 0.3 ps, so no placement or sizing can recover the
difference, and no logic may stand on the path.

Fix
===

The clock stage puts a chain of delay cells between each flop leaf buffer and
its parent's trunk, as many as bring the mean offset nearest 0.45 ns at the
slow corner on placement parasitics. It chose two ``sg13g2_dlygate4sd1_1``:

.. code-block:: text

   read offset 0.446 ns at the slow corner, planned 0.450 ns: 2 x sg13g2_dlygate4sd1_1 ahead of each flop leaf

The worst path of the partition at sign-off is now bank 0's read:

.. code-block:: text

   0.1859    0.9362 ^ g_bank0_clock_parent/X (sg13g2_buf_8)
   0.1653    1.1015 ^ g_bank0_clock_leaf_macro/X (sg13g2_buf_2)
   0.0016    1.1031 ^ g_bank[0].u_bank.u_ram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   6.9287    8.0318 ^ g_bank[0].u_bank.u_ram.u_macro/A_DOUT[20] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.0003    8.0321 ^ g_bank[0].u_bank.read_data[20]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   ...
   0.1682    8.2540 ^ g_bank0_clock_parent/X (sg13g2_buf_8)
   0.2143    8.4683 ^ g_bank0_clock_delay_2_0/X (sg13g2_dlygate4sd1_1)
   0.2104    8.6787 ^ g_bank0_clock_delay_2_1/X (sg13g2_dlygate4sd1_1)
   0.1307    8.8094 ^ g_bank0_clock_leaf_2/X (sg13g2_buf_8)
  -0.2500    8.5603   clock uncertainty
   0.0892    8.6495   clock reconvergence pessimism
  -0.3230    8.3265   library setup time
             0.2944   slack (MET)

The read offset check passes at all three corners on the sign-off extraction,
and fails on both broken layouts:

.. code-block:: text

   corner slow, window 0.300 to 0.630 ns
   SRAM                              flops  SRAM ns   lowest  highest     read
   g_bank[0].u_bank.u_ram.u_macro       32   1.1039   0.4479   0.4608   0.3894
   g_bank[1].u_bank.u_ram.u_macro       32   1.0976   0.4595   0.4915   0.4003
   g_bank[2].u_bank.u_ram.u_macro       32   1.0859   0.4476   0.4602   0.3893
   g_bank[3].u_bank.u_ram.u_macro       32   1.0853   0.4545   0.4666   0.3958
   READ OFFSET PASS

   FAIL  g_bank[0].u_bank.u_ram.u_macro: offset 1.0642 ns at g_bank[0].u_bank.read_data[7]$_DFF_P_/CLK,
         window 0.300 to 0.630 ns at the slow corner
   FAIL  g_bank[1].u_bank.u_ram.u_macro: offset -0.0563 ns at g_bank[1].u_bank.read_data[4]$_DFF_P_/CLK,
         window 0.300 to 0.630 ns at the slow corner

Before and after
================

The middle column is the same netlist laid out without the delay cells.
Figures are sign-off's, or from ``scripts/read_budget.tcl`` on sign-off's
layout and extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 at 7.407 ns
     - Release 4.0, no offset
     - Release 4.0, offset
   * - read setup, slow, banks 0 to 3 (ns)
     - -0.116, -0.117, -0.116, -0.115
     - -0.115, -0.112, -0.112, -0.122
     - 0.294, 0.306, 0.295, 0.301
   * - offset, slow (ns)
     - -0.003 to 0.003
     - -0.005 to 0.008
     - 0.448 to 0.491
   * - offset, typical and fast (ns)
     - 0.000 to 0.007, 0.002 to 0.009
     - 0.000 to 0.008, 0.002 to 0.008
     - 0.280 to 0.304, 0.186 to 0.200
   * - read hold, fast (ns)
     - 2.277
     - 2.276
     - 2.086
   * - setup out of the flops, slow, into ``sts_saturate`` (ns)
     - 0.999
     - 1.344
     - 1.042
   * - hold into the flops from the scan chain, fast (ns)
     - 0.213
     - 0.243
     - 0.147
   * - buffers and delay cells driving the flops' scan inputs
     - 12
     - not counted
     - 9
   * - clock-pin slew of the read-data flops, typical (ps)
     - 35.8
     - not read
     - 35.4
   * - partition worst setup, slow (ns)
     - -0.117 (read)
     - -0.122 (read)
     - 0.294 (read), next 0.446 (scorer)
   * - partition worst hold, fast (ns)
     - 0.065
     - 0.083
     - 0.099
   * - sign-off clock skew of the partition (ns)
     - 0.254
     - 0.272
     - 0.457
   * - mean clock arrival, slow (ns)
     - 1.502
     - 1.353
     - 1.149
   * - cells that the tree builder added
     - 610
     - 1,080
     - 579
   * - cell area (um2)
     - 361,646
     - 362,414
     - 362,011

Sign-off timing of the offset partition passes in full:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 65 s
   PASS  clocks       10 of 10 items passed, 114 s
   figures: period_ns=7.407 setup_slack_ns=0.29445 hold_slack_ns=0.098645 timed_endpoints=15256 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL edu_quad_hs (not signed off): 8 passed; not run: lock, design, bench, ...

What failed or was not checked
==============================

- Only the timing group of sign-off was run. DRC, LVS, the bench, power and
  the rest of the partition's sign-off were not run on this layout.
- No top was built on this partition, so the skew and insertion through both
  levels, which set the highest offsets, still rest on release 3.0's flat
  top. The partition's own clock skew rose to 0.457 ns because the SRAM pins
  are now its earliest sinks and the read-data flops its latest. The top's
  clock-insertion check decides whether the 0.7 ns bound holds.
- The comparison build's tree came out with 1,080 cells in nine levels,
  inverter pairs among them, where the offset build and release 3.0 have 579
  and 610 in seven. The builds differ only in the 32 delay cells, which sit
  below the hand-built parents, and the cause was not traced. The read path
  does not pass through that part of the tree.
- The partition's mean clock arrival differs between the three builds (1.502,
  1.353 and 1.149 ns). The top balances against the partition's views, so
  this moves the top's root delay, not the partition's ports.
- The first run of the level's own leaf-skew rule read release 3.0's sign-off
  SPEF, which the own checks had set for every rule, and stopped on the
  missing file. The check commit keeps that SPEF to the own checks.
- The power of the 32 delay cells was not measured.
