=====================================
Partition views against flat timing
=====================================

The top signs off on the partition's Liberty views with +0.236 ns of setup
at the slow corner, while our flat timing through both levels gave
+0.023 ns on ``m_pix_tdata[2]`` and +0.007 ns of hold at the fast corner on
``m_pix_tdata[55]`` (*Sign-off of both levels*). This run finds where the
two differ. It uses the final data of that record: both levels' sign-off
netlists and SPEF, and the partition views that the top was signed off on.

``make view-compare`` times each corner twice in the functional mode, with
the top's SDC, derates and corner as in the flat timing: once flat and once
on the partition's view of that corner (the top's netlist and SPEF, the
view in place of each partition). Both sessions read the layout's Liberty,
from which the views are written. The script lists every output port's
worst path with its launch clock, data delay, reference pin, CRPR and
external delay, and the slack through each partition pin (1,220 of the
1,228 carry a path, flat read at the leaf pins just inside the pin). It fails where the views read
better than flat by more than 0.1 ns in what they model, which is the
partition's arcs and pin loads. We ran it from our own build folder, with
the sign-off outputs and the views named on make's command line
(``VIEW_DIR``, ``CHECK_QUAD_NETLIST``, ``CHECK_TOP_NETLIST`` and both
``CHECK_*_SPEF``). The sessions in OpenSTA 3.1 (``sta``) and those on a
scratch SDC below ran the same script by hand.

The drain ports
===============

``m_pix_tdata[2]`` starts at a top register (``u_drain.u_stream.main_data[2]``)
and ends at a port, so no view lies on it. The 0.213 ns between the flat
figure and the top's sign-off has three causes outside the views.

.. list-table:: ``m_pix_tdata[2]``, setup at the slow corner
   :header-rows: 1

   * - Session
     - Liberty
     - Timer
     - Slack (ns)
     - Reference pin
   * - flat, the flat-timing script
     - kit release 0.1.4
     - flat script's
     - +0.023
     - ``u_quad2/g_bank[2].u_queue.storage[3][0]``
   * - flat
     - layout's release 0.1.3
     - flat script's
     - +0.131
     - ``u_quad2/g_bank[3].u_bank.written_2[13]``
   * - views
     - 0.1.3
     - flat script's
     - +0.110
     - ``u_ingress.g_queue[3]...stored[42]``
   * - flat
     - 0.1.3
     - OpenSTA 3.1
     - +0.260
     - ``u_quad3/u_scorer.products[170]``
   * - views
     - 0.1.3
     - OpenSTA 3.1
     - +0.235
     - ``u_drain.g_part[1].u_skid.spare_data[6]``
   * - top sign-off
     - 0.1.3
     - sign-off's
     - +0.236
     - ``u_ingress.g_queue[0].u_fifo.out_data[78]``

First, the flat-timing script reads the stdcell Liberty from the kit's
``libs.ref`` (release 0.1.4), while the layout and sign-off read the flow
platform's copy (release 0.1.3). The newer release gives pin capacitance
ranges, and the late end of each range loads the clock nets more, so the
launch clock reaches ``main_data[2]`` 0.094 ns later (4.375 against
4.281 ns) and the slack drops by 0.108 ns::

   flat, 0.1.4:  1  0.049  0.329  0.839  2.638 ^ core_clk_delay_9640/X (sg13g2_dlygate4sd3_1)
   sign-off:     1 42.9535 0.2896 0.8090 2.6057 ^ core_clk_delay_9640/X (sg13g2_dlygate4sd3_1)

Second, the two timers treat the SDC's reference pin differently. The
drain budget counts from the clock arrival at a register near the mean
(``at_mean_arrival``). The flat script's timer takes that pin's early arrival
for setup and credits reconvergence on the shared part of the tree
(0.431 ns here). OpenSTA 3.1 takes the late arrival for setup and the
early one for hold, with no reconvergence credit, so the derate on the
whole reference clock path goes to the slack, and sign-off's report shows
the same for setup. That is worth 0.129 ns at the slow corner::

   flat script's:  0.526  8.862 ^ core_clk_delay_9643/X ... 0.431 12.263 clock reconvergence pessimism
   sign-off:       0.5814 8.9180 ^ core_clk_delay_9643/X ... 0.0000 12.3609 clock reconvergence pessimism

Third, on views the mean-arrival helper sees only the top's registers,
so it picks another reference pin and measures a mean 0.023 ns earlier
(4.074 against 4.097 ns). That costs 0.021 ns on views.

Together they give the sign-off figure, 0.023 + 0.108 + 0.129 - 0.024 =
0.236 ns, with the last term from OpenSTA 3.1. The hold
path ``m_pix_tdata[55]`` at the fast corner follows the same pattern:
+0.007 ns flat on release 0.1.4, +0.056 ns flat on 0.1.3, +0.099 ns on
views and +0.104 to +0.124 ns in OpenSTA 3.1. Sign-off's worst hold of the
top, +0.099 ns, is a register path inside ``u_ingress``.

The views themselves
====================

The partition pins show a fault of the views. ``flow/common/views.tcl``
extracted the partition at nominal RC for every corner, while sign-off times
the slow corner at maximum and the fast one at minimum RC (its SPEF scales
the nominal capacitance by 1.12 and 0.88). At the slow corner the
clock-to-output arcs were short by up to 0.156 ns. On
``u_quad0/drn_data[24]`` the view gave 2.344 ns from the partition's clock
pin, and the flat path 2.496 ns, of which 1.12 ns is the partition's own
tree. The fast view was extracted at nominal, 14% above sign-off's fast
capacitance, which lengthens its arcs and flatters hold at the top, although
at that corner the other differences were as large. Every partition pin has
at least 1.36 ns of setup slack at the slow corner, so the top's worst slack
on views did not move.

The views are now written from the extraction with its capacitance scaled
for the corner, as sign-off does, and read back before the model is
written. We rebuilt all three views from the signed-off partition database
into our own build folder and compared again. The new slow view gives
2.447 ns on ``drn_data[24]``.

.. list-table:: Views better (+) or worse (-) than flat in what they model, largest per check (ns)
   :header-rows: 1

   * - Corner and check
     - Old views, pins
     - Old views, ports
     - New views, pins
     - New views, ports
   * - slow, setup
     - +0.156 / -0.066
     - +0.113 / 0.000
     - +0.052 / -0.048
     - +0.040 / 0.000
   * - slow, hold
     - +0.074 / -0.134
     - 0.000 / -0.099
     - +0.049 / -0.047
     - 0.000 / -0.036
   * - fast, setup
     - +0.032 / -0.057
     - +0.024 / 0.000
     - +0.059 / -0.042
     - +0.054 / 0.000
   * - fast, hold
     - +0.052 / -0.029
     - 0.000 / -0.024
     - +0.046 / -0.053
     - 0.000 / -0.049

With the old views the comparison fails on 322 rows, all at the slow
corner and led by ``u_quad0/drn_data[24]``. With the new views it passes.
The top's worst slack on views is the same with both (+0.110 ns setup slow,
+0.099 ns hold fast in the flat script's timer).

``make view-compare-bad`` fails the comparison on a fast view that carries
the slow arcs, as a view written with both corners loaded does
(``scan_out[0]`` hold reads 1.154 ns better on it), and on a missing top
SPEF, where the session stops at ``read_spef``.

What a constraint change would gain
===================================

The sign-off helper also gives the mean arrival as a number
(``mean_clock_arrival``). With the drain budgets written against that
number instead of a reference pin, both timers agree within 5 ps, and the
reference clock path carries no derate.
We tried that in a scratch copy of the SDC only.

.. list-table:: Drain ports with the budget counted from the mean as a number (ns)
   :header-rows: 1

   * - Liberty
     - ``m_pix_tdata[2]`` setup, slow
     - ``m_pix_tdata[55]`` hold, fast
   * - 0.1.3, flat
     - +0.054
     - +0.014
   * - 0.1.3, views
     - +0.032
     - +0.035
   * - 0.1.4, flat
     - -0.073
     - -0.057

So the sign-off margin on the drain is mostly the reference path's derate
in its timer. Counted from the mean, as the specification states the
budgets, the drain meets both checks on the layout's Liberty with 14 to
54 ps and misses both on the kit's newer release. The path to
``m_pix_tdata[2]`` carries 2.16 ns of hold delay cells at the slow corner,
put there for the output hold at the fast corner, where the SDC keeps the
planned 4.0 ns arrival and so asks for 1.1 ns. A fast-corner lag from the
measured arrival would let the layout's repair give part of that delay
back to setup.

Open
====

- Constraints are unchanged. The choice between a reference pin and the
  mean as a number, and the fast-corner lag, are for the SDC's owner.
- The flat-timing script still reads the kit's Liberty release 0.1.4 and
  sign-off the flow's 0.1.3. Which release the project times against is
  not settled here.
- The new views leave up to 0.059 ns between view and flat. It follows the
  two extractions: the layout's, from which the views are written, and
  sign-off's, which flat timing reads (on ``drn_data[24]`` at the slow
  corner, 1.059 against 1.092 ns of inner tree and 0.400 against 0.439 ns
  on the output buffer).
- The top's layout reads the slow view, so the next build rebuilds the top
  from its floorplan. Neither that layout nor the top's sign-off has been
  run with the new views. Only the functional mode was compared.
