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
(``make port-table``) from the RTL of commit eece16e, netlists
``ihp-sg13g2/edu_quad.v`` 8405e6fe01cc, ``ihp-sg13g2/edu_top.v`` 2e6520d77da6, ``sky130/edu_top.v`` fa4626d6a39e. Edit the script, not this page.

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
instances              17,801  15,595  -2,206
cells without macros   17,801  15,595  -2,206
macros                 0       0       0
clock gates            38      46      +8
flops                  5,968   5,966   -2
latches                0       0       0
buffers and inverters  3,933   2,199   -1,734
ties                   2       2       0
logic                  7,860   7,382   -478
=====================  ======  ======  ======

Remapped cells:

===================  ==============================  =========
IHP cell             sky130 cell                     instances
===================  ==============================  =========
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfxtp_1``    3,328
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfrtp_1``    2,597
``sg13g2_slgcp_1``   ``sky130_fd_sc_hd__sdlclkp_1``  36
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__edfxtp_1``   32
(none)               ``sky130_fd_sc_hd__sdlclkp_1``  10
``sg13g2_dfrbpq_1``  ``sky130_fd_sc_hd__dfstp_1``    8
``sg13g2_dfrbpq_1``  (none)                          2
``sg13g2_slgcp_1``   (none)                          2
``sg13g2_dfrbpq_2``  ``sky130_fd_sc_hd__dfrtp_1``    1
===================  ==============================  =========

Cells in use
============

The whole block, four partitions and the top's own cells, by cell.

=====================  ===================================  =========
kind                   IHP cell                             instances
=====================  ===================================  =========
buffers and inverters  ``sg13g2_buf_1``                     3,201
buffers and inverters  ``sg13g2_buf_2``                     1,453
buffers and inverters  ``sg13g2_buf_4``                     81
buffers and inverters  ``sg13g2_inv_1``                     8,779
buffers and inverters  ``sg13g2_inv_2``                     423
buffers and inverters  ``sg13g2_inv_4``                     40
buffers and inverters  ``sg13g2_inv_8``                     24
clock gates            ``sg13g2_slgcp_1``                   1,730
flops                  ``sg13g2_dfrbpq_1``                  17,435
flops                  ``sg13g2_dfrbpq_2``                  545
logic                  ``sg13g2_a21o_1``                    781
logic                  ``sg13g2_a21o_2``                    96
logic                  ``sg13g2_a21oi_1``                   2,617
logic                  ``sg13g2_a21oi_2``                   57
logic                  ``sg13g2_a221oi_1``                  1,960
logic                  ``sg13g2_a22oi_1``                   11,376
logic                  ``sg13g2_and2_1``                    773
logic                  ``sg13g2_and2_2``                    41
logic                  ``sg13g2_and3_1``                    22
logic                  ``sg13g2_and3_2``                    100
logic                  ``sg13g2_and4_1``                    176
logic                  ``sg13g2_mux2_1``                    26
logic                  ``sg13g2_nand2_1``                   5,554
logic                  ``sg13g2_nand2_2``                   36
logic                  ``sg13g2_nand2b_1``                  2,230
logic                  ``sg13g2_nand2b_2``                  2
logic                  ``sg13g2_nand3_1``                   573
logic                  ``sg13g2_nand3b_1``                  79
logic                  ``sg13g2_nand4_1``                   472
logic                  ``sg13g2_nor2_1``                    4,243
logic                  ``sg13g2_nor2_2``                    80
logic                  ``sg13g2_nor2b_1``                   2,429
logic                  ``sg13g2_nor2b_2``                   26
logic                  ``sg13g2_nor3_1``                    428
logic                  ``sg13g2_nor4_1``                    63
logic                  ``sg13g2_o21ai_1``                   5,337
logic                  ``sg13g2_or2_1``                     892
logic                  ``sg13g2_or2_2``                     5
logic                  ``sg13g2_or3_1``                     67
logic                  ``sg13g2_or4_1``                     3
logic                  ``sg13g2_xnor2_1``                   3,193
logic                  ``sg13g2_xor2_1``                    1,907
macros                 ``RM_IHPSG13_2P_512x32_c2_bm_bist``  16
ties                   ``sg13g2_tiehi``                     5
ties                   ``sg13g2_tielo``                     5
total                                                       79,381
=====================  ===================================  =========

=====================  =====================================  =========
kind                   sky130 cell                            instances
=====================  =====================================  =========
buffers and inverters  ``sky130_fd_sc_hd__buf_1``             32
buffers and inverters  ``sky130_fd_sc_hd__buf_2``             3,301
buffers and inverters  ``sky130_fd_sc_hd__buf_4``             4
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_1``          265
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_4``          205
buffers and inverters  ``sky130_fd_sc_hd__clkinv_4``          8
buffers and inverters  ``sky130_fd_sc_hd__inv_1``             3,914
buffers and inverters  ``sky130_fd_sc_hd__inv_12``            8
buffers and inverters  ``sky130_fd_sc_hd__inv_2``             1,286
buffers and inverters  ``sky130_fd_sc_hd__inv_4``             136
buffers and inverters  ``sky130_fd_sc_hd__inv_6``             24
clock gates            ``sky130_fd_sc_hd__sdlclkp_1``         50
flops                  ``sky130_fd_sc_hd__dfrtp_1``           5,474
flops                  ``sky130_fd_sc_hd__dfrtp_2``           28
flops                  ``sky130_fd_sc_hd__dfstp_1``           24
flops                  ``sky130_fd_sc_hd__dfxtp_1``           6,316
flops                  ``sky130_fd_sc_hd__dfxtp_2``           4
flops                  ``sky130_fd_sc_hd__edfxtp_1``          6,132
logic                  ``sky130_fd_sc_hd__a211o_1``           8
logic                  ``sky130_fd_sc_hd__a211oi_1``          113
logic                  ``sky130_fd_sc_hd__a21bo_1``           4
logic                  ``sky130_fd_sc_hd__a21bo_2``           12
logic                  ``sky130_fd_sc_hd__a21boi_0``          57
logic                  ``sky130_fd_sc_hd__a21boi_1``          59
logic                  ``sky130_fd_sc_hd__a21boi_2``          40
logic                  ``sky130_fd_sc_hd__a21o_1``            511
logic                  ``sky130_fd_sc_hd__a21o_2``            77
logic                  ``sky130_fd_sc_hd__a21oi_1``           1,716
logic                  ``sky130_fd_sc_hd__a21oi_2``           60
logic                  ``sky130_fd_sc_hd__a21oi_4``           4
logic                  ``sky130_fd_sc_hd__a221o_1``           1,055
logic                  ``sky130_fd_sc_hd__a221o_2``           12
logic                  ``sky130_fd_sc_hd__a221oi_1``          1,403
logic                  ``sky130_fd_sc_hd__a22o_1``            6,866
logic                  ``sky130_fd_sc_hd__a22o_2``            36
logic                  ``sky130_fd_sc_hd__a22o_4``            4
logic                  ``sky130_fd_sc_hd__a22oi_1``           2,896
logic                  ``sky130_fd_sc_hd__a22oi_2``           40
logic                  ``sky130_fd_sc_hd__a2bb2o_1``          36
logic                  ``sky130_fd_sc_hd__a2bb2o_4``          4
logic                  ``sky130_fd_sc_hd__a2bb2oi_1``         179
logic                  ``sky130_fd_sc_hd__a311o_1``           1
logic                  ``sky130_fd_sc_hd__a311oi_1``          5
logic                  ``sky130_fd_sc_hd__a31o_1``            5
logic                  ``sky130_fd_sc_hd__a31oi_1``           18
logic                  ``sky130_fd_sc_hd__a32o_1``            36
logic                  ``sky130_fd_sc_hd__a32oi_1``           28
logic                  ``sky130_fd_sc_hd__a41o_1``            8
logic                  ``sky130_fd_sc_hd__a41oi_1``           24
logic                  ``sky130_fd_sc_hd__and2_1``            1,294
logic                  ``sky130_fd_sc_hd__and2_2``            15
logic                  ``sky130_fd_sc_hd__and2_4``            126
logic                  ``sky130_fd_sc_hd__and2b_1``           41
logic                  ``sky130_fd_sc_hd__and2b_2``           2
logic                  ``sky130_fd_sc_hd__and2b_4``           8
logic                  ``sky130_fd_sc_hd__and3_1``            165
logic                  ``sky130_fd_sc_hd__and3_2``            10
logic                  ``sky130_fd_sc_hd__and3_4``            20
logic                  ``sky130_fd_sc_hd__and3b_1``           51
logic                  ``sky130_fd_sc_hd__and3b_2``           8
logic                  ``sky130_fd_sc_hd__and4_1``            55
logic                  ``sky130_fd_sc_hd__and4b_1``           11
logic                  ``sky130_fd_sc_hd__fa_1``              1,752
logic                  ``sky130_fd_sc_hd__fa_2``              582
logic                  ``sky130_fd_sc_hd__maj3_1``            80
logic                  ``sky130_fd_sc_hd__maj3_2``            8
logic                  ``sky130_fd_sc_hd__mux2_1``            14
logic                  ``sky130_fd_sc_hd__mux2i_1``           5
logic                  ``sky130_fd_sc_hd__nand2_1``           5,682
logic                  ``sky130_fd_sc_hd__nand2_2``           197
logic                  ``sky130_fd_sc_hd__nand2_4``           4
logic                  ``sky130_fd_sc_hd__nand2b_1``          363
logic                  ``sky130_fd_sc_hd__nand2b_2``          16
logic                  ``sky130_fd_sc_hd__nand2b_4``          8
logic                  ``sky130_fd_sc_hd__nand3_1``           261
logic                  ``sky130_fd_sc_hd__nand3_2``           4
logic                  ``sky130_fd_sc_hd__nand3b_1``          92
logic                  ``sky130_fd_sc_hd__nand3b_2``          1
logic                  ``sky130_fd_sc_hd__nand4_1``           641
logic                  ``sky130_fd_sc_hd__nand4_2``           1
logic                  ``sky130_fd_sc_hd__nand4b_1``          13
logic                  ``sky130_fd_sc_hd__nor2_1``            2,316
logic                  ``sky130_fd_sc_hd__nor2_2``            33
logic                  ``sky130_fd_sc_hd__nor2b_1``           614
logic                  ``sky130_fd_sc_hd__nor2b_2``           5
logic                  ``sky130_fd_sc_hd__nor3_1``            157
logic                  ``sky130_fd_sc_hd__nor3_2``            1
logic                  ``sky130_fd_sc_hd__nor3b_1``           17
logic                  ``sky130_fd_sc_hd__nor4_1``            55
logic                  ``sky130_fd_sc_hd__nor4bb_1``          4
logic                  ``sky130_fd_sc_hd__o2111ai_1``         9
logic                  ``sky130_fd_sc_hd__o211a_1``           5
logic                  ``sky130_fd_sc_hd__o211a_2``           32
logic                  ``sky130_fd_sc_hd__o211ai_1``          86
logic                  ``sky130_fd_sc_hd__o21a_1``            244
logic                  ``sky130_fd_sc_hd__o21a_2``            65
logic                  ``sky130_fd_sc_hd__o21ai_0``           2,191
logic                  ``sky130_fd_sc_hd__o21ai_1``           702
logic                  ``sky130_fd_sc_hd__o21ai_2``           85
logic                  ``sky130_fd_sc_hd__o21ba_1``           4
logic                  ``sky130_fd_sc_hd__o21bai_1``          76
logic                  ``sky130_fd_sc_hd__o21bai_2``          20
logic                  ``sky130_fd_sc_hd__o221a_2``           23
logic                  ``sky130_fd_sc_hd__o221ai_1``          825
logic                  ``sky130_fd_sc_hd__o22a_1``            125
logic                  ``sky130_fd_sc_hd__o22ai_1``           1,393
logic                  ``sky130_fd_sc_hd__o22ai_2``           12
logic                  ``sky130_fd_sc_hd__o2bb2a_1``          20
logic                  ``sky130_fd_sc_hd__o2bb2a_2``          4
logic                  ``sky130_fd_sc_hd__o2bb2ai_1``         241
logic                  ``sky130_fd_sc_hd__o311ai_0``          1
logic                  ``sky130_fd_sc_hd__o311ai_1``          1
logic                  ``sky130_fd_sc_hd__o31a_1``            3
logic                  ``sky130_fd_sc_hd__o31ai_1``           33
logic                  ``sky130_fd_sc_hd__o32a_1``            40
logic                  ``sky130_fd_sc_hd__o32ai_1``           17
logic                  ``sky130_fd_sc_hd__o41ai_1``           7
logic                  ``sky130_fd_sc_hd__or2_0``             20
logic                  ``sky130_fd_sc_hd__or2_1``             202
logic                  ``sky130_fd_sc_hd__or2_2``             160
logic                  ``sky130_fd_sc_hd__or2_4``             8
logic                  ``sky130_fd_sc_hd__or2b_1``            8
logic                  ``sky130_fd_sc_hd__or2b_2``            2
logic                  ``sky130_fd_sc_hd__or3_1``             81
logic                  ``sky130_fd_sc_hd__or3_2``             3
logic                  ``sky130_fd_sc_hd__or3b_1``            6
logic                  ``sky130_fd_sc_hd__or3b_2``            18
logic                  ``sky130_fd_sc_hd__or4_1``             9
logic                  ``sky130_fd_sc_hd__or4b_2``            1
logic                  ``sky130_fd_sc_hd__xnor2_1``           1,469
logic                  ``sky130_fd_sc_hd__xor2_1``            1,470
macros                 ``sky130_sram_2kbyte_1rw1r_32x512_8``  16
ties                   ``sky130_fd_sc_hd__conb_1``            10
total                                                         67,007
=====================  =====================================  =========
