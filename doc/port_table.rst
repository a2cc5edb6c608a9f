========================
Twinberry-EDU port table
========================

The same RTL is synthesized for IHP SG13G2 at 120 MHz and for sky130 at
85 MHz, with only the SRAM and clock-gate wrappers swapped. The tables
compare the two netlists before scan and layout. On IHP the partition is a
hardened block and the top holds it as a black box. The sky130 reference is
flat, so its partition figures are those of ``u_quad0``. All four hold 12,835 instances there.

A flop, latch, clock gate or macro is paired by its instance name, which
both syntheses keep. Logic cells have no such names and are compared by
count only. The page is written by ``scripts/port_table.py``
(``make port-table``) from the RTL of commit e96cf0d, netlists
``ihp-sg13g2/edu_quad.v`` b8393e99c39e, ``ihp-sg13g2/edu_top.v`` 2e6520d77da6, ``sky130/edu_top.v`` 69bae3a3ffc9. Edit the script, not this page.

Partition
=========

=====================  ======  ======  ======
                       IHP     sky130  change
=====================  ======  ======  ======
instances              15,359  12,835  -2,524
macros                 4       4       0
clock gates            423     1       -422
flops                  3,001   3,001   0
latches                0       0       0
buffers and inverters  2,471   1,798   -673
ties                   2       2       0
logic                  9,458   8,029   -1,429
=====================  ======  ======  ======

Remapped cells of ``u_quad0``:

===================================  =====================================  =========
IHP cell                             sky130 cell                            instances
===================================  =====================================  =========
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__edfxtp_1``          1,436
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfxtp_1``           746
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfrtp_1``           673
``sg13g2_slgcp_1``                   (none)                                 422
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__edfxtp_1``          89
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__dfrtp_1``           43
``sg13g2_dfrbpq_2``                  ``sky130_fd_sc_hd__dfrtp_2``           5
``RM_IHPSG13_2P_512x32_c2_bm_bist``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  4
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfstp_1``           4
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfrtp_2``           3
``sg13g2_dfrbpq_1``                  ``sky130_fd_sc_hd__dfxtp_2``           2
``sg13g2_slgcp_1``                   ``sky130_fd_sc_hd__sdlclkp_1``         1
===================================  =====================================  =========

Top, own cells
==============

=====================  ======  ======  ======
                       IHP     sky130  change
=====================  ======  ======  ======
instances              17,801  15,583  -2,218
macros                 0       0       0
clock gates            38      46      +8
flops                  5,968   5,966   -2
latches                0       0       0
buffers and inverters  3,933   2,204   -1,729
ties                   2       2       0
logic                  7,860   7,365   -495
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
buffers and inverters  ``sg13g2_buf_1``                     3,241
buffers and inverters  ``sg13g2_buf_2``                     1,421
buffers and inverters  ``sg13g2_buf_4``                     57
buffers and inverters  ``sg13g2_inv_1``                     8,735
buffers and inverters  ``sg13g2_inv_2``                     303
buffers and inverters  ``sg13g2_inv_4``                     44
buffers and inverters  ``sg13g2_inv_8``                     16
clock gates            ``sg13g2_slgcp_1``                   1,730
flops                  ``sg13g2_dfrbpq_1``                  17,423
flops                  ``sg13g2_dfrbpq_2``                  549
logic                  ``sg13g2_a21o_1``                    789
logic                  ``sg13g2_a21o_2``                    128
logic                  ``sg13g2_a21oi_1``                   2,493
logic                  ``sg13g2_a21oi_2``                   93
logic                  ``sg13g2_a221oi_1``                  1,920
logic                  ``sg13g2_a22oi_1``                   11,392
logic                  ``sg13g2_and2_1``                    789
logic                  ``sg13g2_and2_2``                    37
logic                  ``sg13g2_and3_1``                    22
logic                  ``sg13g2_and3_2``                    68
logic                  ``sg13g2_and4_1``                    180
logic                  ``sg13g2_mux2_1``                    26
logic                  ``sg13g2_nand2_1``                   5,646
logic                  ``sg13g2_nand2_2``                   24
logic                  ``sg13g2_nand2b_1``                  2,250
logic                  ``sg13g2_nand2b_2``                  6
logic                  ``sg13g2_nand3_1``                   577
logic                  ``sg13g2_nand3b_1``                  75
logic                  ``sg13g2_nand4_1``                   464
logic                  ``sg13g2_nor2_1``                    3,979
logic                  ``sg13g2_nor2_2``                    84
logic                  ``sg13g2_nor2b_1``                   2,661
logic                  ``sg13g2_nor2b_2``                   26
logic                  ``sg13g2_nor3_1``                    396
logic                  ``sg13g2_nor4_1``                    71
logic                  ``sg13g2_o21ai_1``                   5,253
logic                  ``sg13g2_or2_1``                     928
logic                  ``sg13g2_or2_2``                     21
logic                  ``sg13g2_or3_1``                     75
logic                  ``sg13g2_or3_2``                     4
logic                  ``sg13g2_or4_1``                     7
logic                  ``sg13g2_xnor2_1``                   3,377
logic                  ``sg13g2_xor2_1``                    1,831
macros                 ``RM_IHPSG13_2P_512x32_c2_bm_bist``  16
ties                   ``sg13g2_tiehi``                     5
ties                   ``sg13g2_tielo``                     5
total                                                       79,237
=====================  ===================================  =========

=====================  =====================================  =========
kind                   sky130 cell                            instances
=====================  =====================================  =========
buffers and inverters  ``sky130_fd_sc_hd__buf_1``             32
buffers and inverters  ``sky130_fd_sc_hd__buf_2``             3,187
buffers and inverters  ``sky130_fd_sc_hd__buf_4``             8
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_1``          279
buffers and inverters  ``sky130_fd_sc_hd__clkbuf_4``          142
buffers and inverters  ``sky130_fd_sc_hd__inv_1``             4,128
buffers and inverters  ``sky130_fd_sc_hd__inv_2``             1,548
buffers and inverters  ``sky130_fd_sc_hd__inv_4``             52
buffers and inverters  ``sky130_fd_sc_hd__inv_6``             20
clock gates            ``sky130_fd_sc_hd__sdlclkp_1``         50
flops                  ``sky130_fd_sc_hd__dfrtp_1``           5,462
flops                  ``sky130_fd_sc_hd__dfrtp_2``           32
flops                  ``sky130_fd_sc_hd__dfstp_1``           24
flops                  ``sky130_fd_sc_hd__dfxtp_1``           6,312
flops                  ``sky130_fd_sc_hd__dfxtp_2``           8
flops                  ``sky130_fd_sc_hd__edfxtp_1``          6,132
logic                  ``sky130_fd_sc_hd__a2111oi_1``         1
logic                  ``sky130_fd_sc_hd__a211o_1``           13
logic                  ``sky130_fd_sc_hd__a211oi_1``          118
logic                  ``sky130_fd_sc_hd__a21boi_0``          32
logic                  ``sky130_fd_sc_hd__a21boi_1``          70
logic                  ``sky130_fd_sc_hd__a21boi_2``          24
logic                  ``sky130_fd_sc_hd__a21o_1``            428
logic                  ``sky130_fd_sc_hd__a21o_2``            77
logic                  ``sky130_fd_sc_hd__a21oi_1``           1,814
logic                  ``sky130_fd_sc_hd__a21oi_2``           84
logic                  ``sky130_fd_sc_hd__a221o_1``           1,079
logic                  ``sky130_fd_sc_hd__a221o_2``           24
logic                  ``sky130_fd_sc_hd__a221oi_1``          1,429
logic                  ``sky130_fd_sc_hd__a22o_1``            6,919
logic                  ``sky130_fd_sc_hd__a22o_2``            12
logic                  ``sky130_fd_sc_hd__a22oi_1``           2,971
logic                  ``sky130_fd_sc_hd__a22oi_2``           12
logic                  ``sky130_fd_sc_hd__a2bb2o_1``          42
logic                  ``sky130_fd_sc_hd__a2bb2oi_1``         116
logic                  ``sky130_fd_sc_hd__a311o_1``           1
logic                  ``sky130_fd_sc_hd__a311oi_1``          7
logic                  ``sky130_fd_sc_hd__a31o_1``            5
logic                  ``sky130_fd_sc_hd__a31o_2``            8
logic                  ``sky130_fd_sc_hd__a31oi_1``           26
logic                  ``sky130_fd_sc_hd__a32o_1``            38
logic                  ``sky130_fd_sc_hd__a32oi_1``           20
logic                  ``sky130_fd_sc_hd__a41o_1``            2
logic                  ``sky130_fd_sc_hd__a41oi_1``           28
logic                  ``sky130_fd_sc_hd__and2_1``            1,442
logic                  ``sky130_fd_sc_hd__and2_2``            50
logic                  ``sky130_fd_sc_hd__and2_4``            109
logic                  ``sky130_fd_sc_hd__and2b_1``           26
logic                  ``sky130_fd_sc_hd__and2b_2``           14
logic                  ``sky130_fd_sc_hd__and2b_4``           4
logic                  ``sky130_fd_sc_hd__and3_1``            184
logic                  ``sky130_fd_sc_hd__and3_2``            17
logic                  ``sky130_fd_sc_hd__and3b_1``           15
logic                  ``sky130_fd_sc_hd__and3b_2``           4
logic                  ``sky130_fd_sc_hd__and4_1``            54
logic                  ``sky130_fd_sc_hd__and4_2``            4
logic                  ``sky130_fd_sc_hd__and4b_1``           6
logic                  ``sky130_fd_sc_hd__fa_1``              1,867
logic                  ``sky130_fd_sc_hd__fa_2``              507
logic                  ``sky130_fd_sc_hd__maj3_1``            93
logic                  ``sky130_fd_sc_hd__maj3_2``            4
logic                  ``sky130_fd_sc_hd__mux2_1``            6
logic                  ``sky130_fd_sc_hd__mux2i_1``           1
logic                  ``sky130_fd_sc_hd__nand2_1``           5,621
logic                  ``sky130_fd_sc_hd__nand2_2``           103
logic                  ``sky130_fd_sc_hd__nand2_4``           8
logic                  ``sky130_fd_sc_hd__nand2b_1``          360
logic                  ``sky130_fd_sc_hd__nand2b_2``          16
logic                  ``sky130_fd_sc_hd__nand3_1``           285
logic                  ``sky130_fd_sc_hd__nand3b_1``          96
logic                  ``sky130_fd_sc_hd__nand4_1``           653
logic                  ``sky130_fd_sc_hd__nand4b_1``          5
logic                  ``sky130_fd_sc_hd__nor2_1``            2,240
logic                  ``sky130_fd_sc_hd__nor2_2``            52
logic                  ``sky130_fd_sc_hd__nor2b_1``           606
logic                  ``sky130_fd_sc_hd__nor2b_2``           4
logic                  ``sky130_fd_sc_hd__nor3_1``            151
logic                  ``sky130_fd_sc_hd__nor3_2``            1
logic                  ``sky130_fd_sc_hd__nor3b_1``           40
logic                  ``sky130_fd_sc_hd__nor4_1``            60
logic                  ``sky130_fd_sc_hd__nor4b_1``           3
logic                  ``sky130_fd_sc_hd__o2111a_2``          4
logic                  ``sky130_fd_sc_hd__o2111ai_1``         12
logic                  ``sky130_fd_sc_hd__o211a_1``           22
logic                  ``sky130_fd_sc_hd__o211a_2``           12
logic                  ``sky130_fd_sc_hd__o211ai_1``          30
logic                  ``sky130_fd_sc_hd__o21a_1``            204
logic                  ``sky130_fd_sc_hd__o21a_2``            48
logic                  ``sky130_fd_sc_hd__o21ai_0``           1,999
logic                  ``sky130_fd_sc_hd__o21ai_1``           775
logic                  ``sky130_fd_sc_hd__o21ai_2``           80
logic                  ``sky130_fd_sc_hd__o21bai_1``          72
logic                  ``sky130_fd_sc_hd__o21bai_2``          36
logic                  ``sky130_fd_sc_hd__o221a_2``           29
logic                  ``sky130_fd_sc_hd__o221ai_1``          851
logic                  ``sky130_fd_sc_hd__o22a_1``            143
logic                  ``sky130_fd_sc_hd__o22ai_1``           1,370
logic                  ``sky130_fd_sc_hd__o22ai_2``           20
logic                  ``sky130_fd_sc_hd__o2bb2a_1``          18
logic                  ``sky130_fd_sc_hd__o2bb2ai_1``         199
logic                  ``sky130_fd_sc_hd__o2bb2ai_2``         4
logic                  ``sky130_fd_sc_hd__o311ai_0``          3
logic                  ``sky130_fd_sc_hd__o31a_1``            8
logic                  ``sky130_fd_sc_hd__o31a_2``            4
logic                  ``sky130_fd_sc_hd__o31ai_1``           45
logic                  ``sky130_fd_sc_hd__o32a_1``            28
logic                  ``sky130_fd_sc_hd__o32ai_1``           3
logic                  ``sky130_fd_sc_hd__o41ai_1``           7
logic                  ``sky130_fd_sc_hd__or2_1``             238
logic                  ``sky130_fd_sc_hd__or2_2``             139
logic                  ``sky130_fd_sc_hd__or2_4``             8
logic                  ``sky130_fd_sc_hd__or2b_1``            24
logic                  ``sky130_fd_sc_hd__or2b_2``            7
logic                  ``sky130_fd_sc_hd__or3_1``             93
logic                  ``sky130_fd_sc_hd__or3_2``             2
logic                  ``sky130_fd_sc_hd__or3b_2``            18
logic                  ``sky130_fd_sc_hd__or4_1``             14
logic                  ``sky130_fd_sc_hd__or4b_2``            5
logic                  ``sky130_fd_sc_hd__xnor2_1``           1,344
logic                  ``sky130_fd_sc_hd__xor2_1``            1,452
macros                 ``sky130_sram_2kbyte_1rw1r_32x512_8``  16
ties                   ``sky130_fd_sc_hd__conb_1``            10
total                                                         66,923
=====================  =====================================  =========
