========================
Twinberry-EDU size table
========================

These are the cell counts of the IHP synthesis, by instance, with
``SCORER_PRODUCTS`` = 3. They count the cells of the synthesized
netlists before scan, clock tree, hold buffers and repair, which layout adds.
A partition's macros are its four SRAMs, which the cell column leaves out,
as the size check of the sign-off command does. The page is written by
``scripts/size_table.py`` (``make size``) from the RTL of commit
eece16e, netlists ``edu_quad.hier.v`` cba33858aa39, ``edu_top.hier.v`` 09baf8236aaf.
Edit the script, not this page.

Partition
=========

=====================  =================  ======  =====  =======  ===========  ======  ================
instance               module             cells   flops  latches  clock gates  macros  buffers and ties
=====================  =================  ======  =====  =======  ===========  ======  ================
``g_bank[0].u_bank``   ``quad_bank``      458     149    0        2            1       104
``g_bank[0].u_queue``  ``quad_queue``     117     68     0        12           0       15
``g_bank[1].u_bank``   ``quad_bank``      446     149    0        2            1       100
``g_bank[1].u_queue``  ``quad_queue``     115     68     0        12           0       13
``g_bank[2].u_bank``   ``quad_bank``      468     149    0        2            1       114
``g_bank[2].u_queue``  ``quad_queue``     115     68     0        12           0       13
``g_bank[3].u_bank``   ``quad_bank``      460     149    0        2            1       113
``g_bank[3].u_queue``  ``quad_queue``     113     68     0        12           0       11
``u_config``           ``quad_config``    995     460    0        90           0       123
``u_drain``            ``quad_drain``     769     449    0        78           0       75
``u_drain_out``        ``quad_buffer``    578     139    0        24           0       141
``u_event_in``         ``quad_buffer``    529     211    0        36           0       171
``u_remote_in``        ``quad_buffer``    93      37     0        6            0       25
``u_remote_out``       ``quad_buffer``    105     41     0        8            0       29
``u_router``           ``quad_router``    15      5      0        0            0       1
``u_scorer``           ``quad_scorer``    7,650   524    0        89           0       824
``u_selector``         ``quad_selector``  1,239   214    0        36           0       224
``(own cells)``        ``edu_quad``       1,126   55     0        0            0       423
total                                     15,391  3,003  0        423          4       2,519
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

Four partitions and the top's own cells come to 15,391 x 4 + 17,801 =
79,365 cells, with 16 SRAM macros.
