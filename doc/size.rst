========================
Twinberry-EDU size table
========================

These are the cell counts of the IHP synthesis, by instance, with
``SCORER_PRODUCTS`` = 3. They count the cells of the synthesized
netlists before scan, clock tree, hold buffers and repair, which layout adds.
A partition's macros are its four SRAMs. The page is written by
``scripts/size_table.py`` (``make size``) from the RTL of commit
4acb73f, netlists ``edu_quad.hier.v`` ed0af7505704, ``edu_top.hier.v`` 09baf8236aaf.
Edit the script, not this page.

Partition
=========

=====================  =================  ======  =====  =======  ===========  ======  ================
instance               module             cells   flops  latches  clock gates  macros  buffers and ties
=====================  =================  ======  =====  =======  ===========  ======  ================
``g_bank[0].u_bank``   ``quad_bank``      455     149    0        2            1       98
``g_bank[0].u_queue``  ``quad_queue``     116     68     0        12           0       14
``g_bank[1].u_bank``   ``quad_bank``      465     149    0        2            1       115
``g_bank[1].u_queue``  ``quad_queue``     114     68     0        12           0       12
``g_bank[2].u_bank``   ``quad_bank``      459     149    0        2            1       105
``g_bank[2].u_queue``  ``quad_queue``     116     68     0        12           0       14
``g_bank[3].u_bank``   ``quad_bank``      450     149    0        2            1       92
``g_bank[3].u_queue``  ``quad_queue``     116     68     0        12           0       14
``u_config``           ``quad_config``    997     460    0        90           0       125
``u_drain``            ``quad_drain``     771     449    0        78           0       73
``u_drain_out``        ``quad_buffer``    578     139    0        24           0       149
``u_event_in``         ``quad_buffer``    527     211    0        36           0       169
``u_remote_in``        ``quad_buffer``    94      37     0        6            0       26
``u_remote_out``       ``quad_buffer``    106     41     0        8            0       31
``u_router``           ``quad_router``    15      5      0        0            0       1
``u_scorer``           ``quad_scorer``    7,633   524    0        89           0       806
``u_selector``         ``quad_selector``  1,243   214    0        36           0       232
``(own cells)``        ``edu_quad``       1,104   53     0        0            0       397
total                                     15,359  3,001  0        423          4       2,473
=====================  =================  ======  =====  =======  ===========  ======  ================

Top
===

The four partitions are black boxes here and are not counted in the top's
rows.

================  =======================  ======  =====  =======  ===========  ======  ================
instance          module                   cells   flops  latches  clock gates  macros  buffers and ties
================  =======================  ======  =====  =======  ===========  ======  ================
``u_axil``        ``top_axil_slave``       334     91     0        6            0       109
``u_axil_reset``  ``reset_sync``           2       2      0        0            0       0
``u_core_reset``  ``reset_sync``           2       2      0        0            0       0
``u_crossbar``    ``top_update_crossbar``  682     176    0        0            0       220
``u_drain``       ``top_drain_merger``     3,102   730    0        0            0       961
``u_ingress``     ``top_event_ingress``    10,713  4,285  0        32           0       2,129
``u_registers``   ``top_register_file``    1,896   496    0        0            0       267
``u_tracker``     ``top_line_tracker``     828     181    0        0            0       142
``(own cells)``   ``edu_top``              242     5      0        0            0       107
total                                      17,801  5,968  0        38           0       3,935
================  =======================  ======  =====  =======  ===========  ======  ================

Block
=====

Four partitions and the top's own cells come to 15,359 x 4 + 17,801 =
79,237 cells, with 16 SRAM macros.
