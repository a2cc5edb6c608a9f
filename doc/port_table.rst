========================
Twinberry-EDU port table
========================

The same RTL is synthesized for IHP SG13G2 at 120 MHz and for sky130 at
85 MHz, with only the SRAM and clock-gate wrappers swapped. The tables
compare the two netlists before scan and layout. On IHP the partition is a
hardened block and the top holds it as a black box. The sky130 reference is
flat, so its partition figures are those of ``u_quad0``. All four hold 12,853 instances there.

A flop, latch, clock gate or macro is paired by its instance name, which
both syntheses keep. Logic cells have no such names and are compared by
count only. The cells without macros are the count that the sign-off
command's size check reads. The page is written by ``scripts/port_table.py``
(``make port-table``) from the RTL of commit eece16e with the top's sources patched for ECO 1 (``rtl.patch`` 3b9a4f0a2c2d). The routed top of release 1.1 is the release-1.0 layout with the ECO's cells added, not this netlist, which compares the kits and is the reference that the ECO is proved equal to. Release 2.0 is placed and routed from these netlists on its smaller outline. Netlists
``ihp-sg13g2/edu_quad.v`` 8405e6fe01cc, ``ihp-sg13g2/edu_top.v`` 912358136625, ``sky130/edu_top.v`` 833d5d242837. Edit the script, not this page.

Partition
=========

=====================  ======  ======  ======
                       IHP     sky130  change
=====================  ======  ======  ======
instances              15,395  12,853  -2,542
cells without macros   15,391  12,849  -2,542
macros                 4       4       0
clock gates            423     1       -422
flops                  3,003   3,003   0
latches                0       0       0
buffers and inverters  2,517   1,746   -771
ties                   2       2       0
logic                  9,446   8,097   -1,349
=====================  ======  ======  ======

Remapped cells of ``u_quad0``:

===================================  =====================================  =========
IHP cell                             sky130 cell                            instances
===================================  =====================================  =========
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__edfxtp_1``          1,437
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfxtp_1``           747
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfrtp_1``           677
``sg13g2_slgcp_1``                   (none)                                 422
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__edfxtp_1``          88
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__dfrtp_1``           42
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__dfrtp_2``           6
``RM_IHPSG13_2P_512x32_c2_bm_bist``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  4
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfstp_1``           4
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfrtp_2``           1
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfxtp_2``           1
``sg13g2_slgcp_1``                   ``sky130_fd_sc_hd__sdlclkp_1``         1
===================================  =====================================  =========

Top, own cells
==============

=====================  ======  ======  ======
                       IHP     sky130  change
=====================  ======  ======  ======
instances              17,765  15,604  -2,161
cells without macros   17,765  15,604  -2,161
macros                 0       0       0
clock gates            60      36      -24
flops                  5,969   5,967   -2
latches                0       0       0
buffers and inverters  3,865   2,255   -1,610
ties                   2       2       0
logic                  7,869   7,344   -525
=====================  ======  ======  ======

Remapped cells:

===================  ==============================  =========
IHP cell             sky130 cell                     instances
===================  ==============================  =========
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfxtp_1``    3,328
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfrtp_1``    2,599
``sg13g2_slgcp_1``   ``sky130_fd_sc_hd__sdlclkp_1``  36
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__edfxtp_1``   32
``sg13g2_slgcp_1``   (none)                          24
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfstp_1``    8
``sg13g2_dfrbpq_1``  (none)                          2
===================  ==============================  =========

Cells in use
============

The whole block, four partitions and the top's own cells, by cell.

=====================  ===================================  =========
kind                   IHP cell                             instances
=====================  ===================================  =========
buffers and inverters  ``sg13g2_buf_1``                     3,192
buffers and inverters  ``sg13g2_buf_2``                     1,431
buffers and inverters  ``sg13g2_buf_4``                     88
buffers and inverters  ``sg13g2_inv_1``                     8,729
buffers and inverters  ``sg13g2_inv_2``                     428
buffers and inverters  ``sg13g2_inv_4``                     41
buffers and inverters  ``sg13g2_inv_8``                     24
clock gates            ``sg13g2_slgcp_1``                   1,752
flops                  ``sg13g2_dfrbpq_1``                  17,437
flops                  ``sg13g2_dfrbpq_2``                  544
logic                  ``sg13g2_a21o_1``                    820
logic                  ``sg13g2_a21o_2``                    97
logic                  ``sg13g2_a21oi_1``                   2,539
logic                  ``sg13g2_a21oi_2``                   60
logic                  ``sg13g2_a221oi_1``                  2,063
logic                  ``sg13g2_a22oi_1``                   11,199
logic                  ``sg13g2_and2_1``                    859
logic                  ``sg13g2_and2_2``                    34
logic                  ``sg13g2_and3_1``                    17
logic                  ``sg13g2_and3_2``                    103
logic                  ``sg13g2_and4_1``                    164
logic                  ``sg13g2_and4_2``                    2
logic                  ``sg13g2_mux2_1``                    26
logic                  ``sg13g2_nand2_1``                   5,514
logic                  ``sg13g2_nand2_2``                   39
logic                  ``sg13g2_nand2b_1``                  2,249
logic                  ``sg13g2_nand3_1``                   482
logic                  ``sg13g2_nand3b_1``                  78
logic                  ``sg13g2_nand4_1``                   574
logic                  ``sg13g2_nor2_1``                    4,232
logic                  ``sg13g2_nor2_2``                    82
logic                  ``sg13g2_nor2b_1``                   2,488
logic                  ``sg13g2_nor2b_2``                   24
logic                  ``sg13g2_nor3_1``                    420
logic                  ``sg13g2_nor4_1``                    68
logic                  ``sg13g2_o21ai_1``                   5,362
logic                  ``sg13g2_or2_1``                     885
logic                  ``sg13g2_or2_2``                     8
logic                  ``sg13g2_or3_1``                     73
logic                  ``sg13g2_or4_1``                     2
logic                  ``sg13g2_xnor2_1``                   3,178
logic                  ``sg13g2_xor2_1``                    1,912
macros                 ``RM_IHPSG13_2P_512x32_c2_bm_bist``  16
ties                   ``sg13g2_tiehi``                     5
ties                   ``sg13g2_tielo``                     5
total                                                       79,345
=====================  ===================================  =========

=====================  =====================================  =========
kind                   sky130 cell                            instances
=====================  =====================================  =========
buffers and inverters  ``sky130_fd_sc_hd__buf_1``             31
buffers and inverters  ``sky130_fd_sc_hd__buf_2``             3,436
buffers and inverters  ``sky130_fd_sc_hd__buf_4``             4
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_1``          274
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_4``          190
buffers and inverters  ``sky130_fd_sc_hd__clkinv_4``          8
buffers and inverters  ``sky130_fd_sc_hd__inv_1``             3,834
buffers and inverters  ``sky130_fd_sc_hd__inv_12``            8
buffers and inverters  ``sky130_fd_sc_hd__inv_2``             1,294
buffers and inverters  ``sky130_fd_sc_hd__inv_4``             136
buffers and inverters  ``sky130_fd_sc_hd__inv_6``             24
clock gates            ``sky130_fd_sc_hd__sdlclkp_1``         40
flops                  ``sky130_fd_sc_hd__dfrtp_1``           5,475
flops                  ``sky130_fd_sc_hd__dfrtp_2``           28
flops                  ``sky130_fd_sc_hd__dfstp_1``           24
flops                  ``sky130_fd_sc_hd__dfxtp_1``           6,316
flops                  ``sky130_fd_sc_hd__dfxtp_2``           4
flops                  ``sky130_fd_sc_hd__edfxtp_1``          6,132
logic                  ``sky130_fd_sc_hd__a211o_1``           5
logic                  ``sky130_fd_sc_hd__a211oi_1``          116
logic                  ``sky130_fd_sc_hd__a21bo_1``           4
logic                  ``sky130_fd_sc_hd__a21bo_2``           10
logic                  ``sky130_fd_sc_hd__a21boi_0``          63
logic                  ``sky130_fd_sc_hd__a21boi_1``          58
logic                  ``sky130_fd_sc_hd__a21boi_2``          40
logic                  ``sky130_fd_sc_hd__a21o_1``            521
logic                  ``sky130_fd_sc_hd__a21o_2``            76
logic                  ``sky130_fd_sc_hd__a21oi_1``           1,725
logic                  ``sky130_fd_sc_hd__a21oi_2``           60
logic                  ``sky130_fd_sc_hd__a21oi_4``           4
logic                  ``sky130_fd_sc_hd__a221o_1``           1,152
logic                  ``sky130_fd_sc_hd__a221o_2``           12
logic                  ``sky130_fd_sc_hd__a221oi_1``          1,342
logic                  ``sky130_fd_sc_hd__a22o_1``            6,937
logic                  ``sky130_fd_sc_hd__a22o_2``            36
logic                  ``sky130_fd_sc_hd__a22o_4``            4
logic                  ``sky130_fd_sc_hd__a22oi_1``           2,850
logic                  ``sky130_fd_sc_hd__a22oi_2``           40
logic                  ``sky130_fd_sc_hd__a2bb2o_1``          34
logic                  ``sky130_fd_sc_hd__a2bb2o_4``          4
logic                  ``sky130_fd_sc_hd__a2bb2oi_1``         184
logic                  ``sky130_fd_sc_hd__a311oi_1``          2
logic                  ``sky130_fd_sc_hd__a31o_1``            5
logic                  ``sky130_fd_sc_hd__a31oi_1``           15
logic                  ``sky130_fd_sc_hd__a32o_1``            43
logic                  ``sky130_fd_sc_hd__a32oi_1``           29
logic                  ``sky130_fd_sc_hd__a41o_1``            7
logic                  ``sky130_fd_sc_hd__a41oi_1``           24
logic                  ``sky130_fd_sc_hd__and2_1``            1,310
logic                  ``sky130_fd_sc_hd__and2_2``            16
logic                  ``sky130_fd_sc_hd__and2_4``            125
logic                  ``sky130_fd_sc_hd__and2b_1``           38
logic                  ``sky130_fd_sc_hd__and2b_2``           2
logic                  ``sky130_fd_sc_hd__and2b_4``           8
logic                  ``sky130_fd_sc_hd__and3_1``            168
logic                  ``sky130_fd_sc_hd__and3_2``            9
logic                  ``sky130_fd_sc_hd__and3_4``            20
logic                  ``sky130_fd_sc_hd__and3b_1``           52
logic                  ``sky130_fd_sc_hd__and3b_2``           8
logic                  ``sky130_fd_sc_hd__and4_1``            50
logic                  ``sky130_fd_sc_hd__and4_2``            1
logic                  ``sky130_fd_sc_hd__and4b_1``           13
logic                  ``sky130_fd_sc_hd__fa_1``              1,745
logic                  ``sky130_fd_sc_hd__fa_2``              583
logic                  ``sky130_fd_sc_hd__maj3_1``            83
logic                  ``sky130_fd_sc_hd__maj3_2``            9
logic                  ``sky130_fd_sc_hd__mux2_1``            14
logic                  ``sky130_fd_sc_hd__mux2i_1``           5
logic                  ``sky130_fd_sc_hd__nand2_1``           5,637
logic                  ``sky130_fd_sc_hd__nand2_2``           192
logic                  ``sky130_fd_sc_hd__nand2_4``           4
logic                  ``sky130_fd_sc_hd__nand2b_1``          358
logic                  ``sky130_fd_sc_hd__nand2b_2``          19
logic                  ``sky130_fd_sc_hd__nand2b_4``          8
logic                  ``sky130_fd_sc_hd__nand3_1``           264
logic                  ``sky130_fd_sc_hd__nand3_2``           5
logic                  ``sky130_fd_sc_hd__nand3b_1``          96
logic                  ``sky130_fd_sc_hd__nand4_1``           627
logic                  ``sky130_fd_sc_hd__nand4b_1``          15
logic                  ``sky130_fd_sc_hd__nor2_1``            2,296
logic                  ``sky130_fd_sc_hd__nor2_2``            30
logic                  ``sky130_fd_sc_hd__nor2b_1``           638
logic                  ``sky130_fd_sc_hd__nor2b_2``           5
logic                  ``sky130_fd_sc_hd__nor3_1``            148
logic                  ``sky130_fd_sc_hd__nor3_2``            1
logic                  ``sky130_fd_sc_hd__nor3b_1``           15
logic                  ``sky130_fd_sc_hd__nor4_1``            61
logic                  ``sky130_fd_sc_hd__nor4b_1``           3
logic                  ``sky130_fd_sc_hd__nor4bb_1``          4
logic                  ``sky130_fd_sc_hd__o2111ai_1``         11
logic                  ``sky130_fd_sc_hd__o211a_1``           7
logic                  ``sky130_fd_sc_hd__o211a_2``           32
logic                  ``sky130_fd_sc_hd__o211ai_1``          93
logic                  ``sky130_fd_sc_hd__o21a_1``            242
logic                  ``sky130_fd_sc_hd__o21a_2``            64
logic                  ``sky130_fd_sc_hd__o21ai_0``           2,099
logic                  ``sky130_fd_sc_hd__o21ai_1``           705
logic                  ``sky130_fd_sc_hd__o21ai_2``           84
logic                  ``sky130_fd_sc_hd__o21ba_1``           4
logic                  ``sky130_fd_sc_hd__o21bai_1``          82
logic                  ``sky130_fd_sc_hd__o21bai_2``          20
logic                  ``sky130_fd_sc_hd__o221a_2``           22
logic                  ``sky130_fd_sc_hd__o221ai_1``          823
logic                  ``sky130_fd_sc_hd__o22a_1``            128
logic                  ``sky130_fd_sc_hd__o22ai_1``           1,411
logic                  ``sky130_fd_sc_hd__o22ai_2``           12
logic                  ``sky130_fd_sc_hd__o2bb2a_1``          21
logic                  ``sky130_fd_sc_hd__o2bb2a_2``          4
logic                  ``sky130_fd_sc_hd__o2bb2ai_1``         235
logic                  ``sky130_fd_sc_hd__o311ai_0``          1
logic                  ``sky130_fd_sc_hd__o31a_1``            3
logic                  ``sky130_fd_sc_hd__o31ai_1``           35
logic                  ``sky130_fd_sc_hd__o32a_1``            42
logic                  ``sky130_fd_sc_hd__o32ai_1``           15
logic                  ``sky130_fd_sc_hd__o41ai_1``           6
logic                  ``sky130_fd_sc_hd__or2_0``             20
logic                  ``sky130_fd_sc_hd__or2_1``             206
logic                  ``sky130_fd_sc_hd__or2_2``             147
logic                  ``sky130_fd_sc_hd__or2_4``             8
logic                  ``sky130_fd_sc_hd__or2b_1``            10
logic                  ``sky130_fd_sc_hd__or3_1``             75
logic                  ``sky130_fd_sc_hd__or3_2``             2
logic                  ``sky130_fd_sc_hd__or3b_1``            5
logic                  ``sky130_fd_sc_hd__or3b_2``            20
logic                  ``sky130_fd_sc_hd__or4_1``             9
logic                  ``sky130_fd_sc_hd__or4b_2``            1
logic                  ``sky130_fd_sc_hd__xnor2_1``           1,451
logic                  ``sky130_fd_sc_hd__xor2_1``            1,490
macros                 ``sky130_sram_2kbyte_1rw1r_32x512_8``  16
ties                   ``sky130_fd_sc_hd__conb_1``            10
total                                                         67,016
=====================  =====================================  =========
