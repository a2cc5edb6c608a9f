==================================
Hand-off read-back of release 2.1
==================================

In *Sign-off of release 2.1, clean run* the hand-off stopped before its
manifest: the top's slow functional view (``edu_top_slow``), timed alone in
its wrapper, read output setup +0.4475 ns at ``m_pix_tdata[40]``, and the
sign-off run of ``edu_top_compact`` reads +0.4603 ns there. The read-back
allows 0.01 ns. Every other view was within its tolerance. This record
traces the 0.0128 ns to the arc and table point where it arises, and fixes
it in the hand-off scripts. The layouts are those of release 2.1 (final DEF
00d660234101 top, a900764293b8 partition), with the sign-off outputs of
both compact levels (signoff 1.6d, PASS).

Where the difference arises
===========================

The path is the same on both sides: ``u_drain.u_stream.main_data[40]``
through its output buffers to the port, with no partition on it. On the
view it is one arc, ``core_clk ^ -> m_pix_tdata[40] v`` of the late group
(the one without ``sdf_cond``), and the readback reads it at the same point
that sign-off times. The clock pin sees 0.0331 ns of slew from the
``sg13g2_buf_4`` that drives it, and the output 0.02276 pF (0.01276 pF of
wire and pins plus the 0.01 pF of the SDC). The required time is equal
(8.699 ns, with the same clock reference written into the hand-off SDC and
no CRPR on either side), and the flat read-back of the hand-off netlist and
SDC gives +0.4605 ns. So the slew, the load, the reference, CRPR and
rounding are ruled out, and only the table value differs::

   core_clk ^ -> m_pix_tdata[40] v
   ------- input_net_transition = 0.03314
   |       total_output_net_capacitance = 0.02276
   |        0.01276     0.02340
   v      --------------------
   0.00000 | 7.78279     7.84244
   0.17400 | 7.86474     7.92439
   Table value = 7.85448

The timer derates it by the 5% of our constraints (8.2472 ns) and adds the
4.3 ps of the clock pin's driver, so the arrival is 8.2515 ns against
8.2389 ns in flat timing.

The view's writer times the arc only at some points. Its slew axis keeps
0, 0.174, 0.3294, 0.6408 and 0.9998 ns of the clock pin's grid and drops
0.0186 and 0.0966. Its load axis keeps 0.01276, 0.0234, 0.18 and 0.3 pF of
the output driver's grid and drops 0.039, 0.0648 and 0.108. It then raises
every value of the late table by the largest error that linear
interpolation makes at the dropped points, so that the late arc stays an
upper bound. We timed all 49 points of the full grid with sign-off's timer
(OpenROAD, one session, the hand-off netlist, SPEF and SDC, derates off as
in the writer). At the kept points the early table of this arc equals
those arrivals within 1.4 ps, and the late table lies 12.8 to 14.4 ps
above them (14.05 ps above the early table at every point). The largest
interpolation error is at the dropped point of 0.0966 ns and 0.0648 pF:

.. list-table:: ``core_clk ^ -> m_pix_tdata[40] v``, slow corner, without derates
   :header-rows: 1

   * - Point (slew ns, load pF)
     - Timed (ns)
     - Early table (ns)
     - Late table (ns)
   * - 0, 0.01276 (kept)
     - 7.76846
     - 7.76874
     - 7.78279
   * - 0.0966, 0.0648 (dropped)
     - 8.04550
     - 8.03153
     - 8.04558
   * - 0.0331, 0.02276 (the read-back)
     - 7.84242
     - 7.84041
     - 7.85448

At the read-back's point linear interpolation is only 2.0 ps low, so the
raise of 14.05 ps leaves the late arc 12.1 ps high, 12.7 ps after the
derate. Sign-off times the path itself and carries neither. The raise is a
property of the writer, which has no option to keep its points: on all
six views of the top it reaches 4.4 ps at the fast corner, 10.8 ps at the
typical and 18.2 ps at the slow. It depends on how far the arc bends
between the kept points. Here about half of it comes from the clock slew,
since the first cell of the clock tree changes its delay fastest at low
slews (6.4 ps at 0.0966 ns), and half from the load on the output driver
(7.7 ps at 0.0648 pF). We did not reproduce the rule by which the writer
drops points.

Fix
===

The hand-off keeps the writer's view and replaces only its
clock-to-output tables. ``scripts/handoff/arc_grid.py`` takes the full grid
from the view itself (every slew of the tables that end at the same clock
pin limit, and every load of the pin's own slew tables, which the writer
keeps whole). ``scripts/handoff/arc_times.tcl`` times each point in one
session of sign-off's timer, on the hand-off netlist, SPEF and the view's
SDC, with the derates off as the writer has them. The early group takes the
earliest arrival and the late group the latest, with nothing added. Before
it writes the tables, the script holds the writer's early arcs to the timed
arrivals at each pin's own load, where both time the same paths, within
2 ps, so a grid timed at another corner or on other parasitics cannot pass
(``make handoff-bad`` shows it failing on the slow view with arrivals timed
at the typical corner, by 3.06 ns). At other loads the writer adds the
driver's own table and leaves out the wire's resistance, which the timed
arrivals include (6 ps at 4.8 pF on ``m_pix_tdata[16]``). The scan-shift
views also hold six paths from inputs to outputs, which keep the writer's
tables. The six sessions take about 80 s each, four at a time. The layouts
are unchanged.

Results
=======

``make handoff HANDOFF_RELEASE=2.1`` now completes and writes its manifest
(run at commit b39e29a). The view's arc at the read-back's point::

   core_clk ^ -> m_pix_tdata[40] v
   ------- input_net_transition = 0.03314
   |       total_output_net_capacitance = 0.02276
   |        0.01276     0.02340
   v      --------------------
   0.01860 | 7.77846     7.83818
   0.09660 | 7.82037     7.88010
   Table value = 7.84242

.. list-table:: Output slack of each view timed alone against sign-off (ns)
   :header-rows: 1

   * - View
     - Setup before
     - Setup after
     - Sign-off
     - Hold after
     - Sign-off
   * - ``edu_top_slow``
     - +0.4475
     - +0.4602
     - +0.4603
     - +1.0884
     - +1.0883
   * - ``edu_top_typ``
     - +1.9343
     - +1.9425
     - +1.9423
     - +0.5946
     - +0.5944
   * - ``edu_top_fast``
     -
     - +2.7543
     - +2.7545
     - +0.1192
     - +0.1195
   * - ``edu_top_shift_slow``
     -
     - +4.2086
     - +4.2138
     - +1.0884
     - +1.0883
   * - ``edu_top_shift_typ``
     -
     - +5.5396
     - +5.5406
     - +0.5946
     - +0.5944
   * - ``edu_top_shift_fast``
     -
     - +6.2991
     - +6.2995
     - +0.3322
     - +0.3326

The figures before are those of the clean run's record, which quotes only
the two functional views at the slow and typical corners. The largest gap
left is 5.2 ps on the slow shift view, at ``s_axil_awready``.

Against flat timing of the hand-off netlists, the ports of the slow view
now read at most 23.2 ps better and 20.5 ps worse, both at ``scan_out[2]``,
whose paths start inside the partitions, which the partition's views leave
out. Before, they read 15.0 ps better and 24.2 ps worse. The drain outputs
now agree with flat timing within 4.4 ps, where the raise had put them up
to 14 ps worse. The allowance stays 0.05 ns.

``make handoff-lef-compare`` passes on both LEF files (314 and 339 pins
with their shapes), against release 2.0's abstracts rebuilt from its
committed outline tables, and ``make handoff-lef-compare-bad`` fails on
``s_evt_tdata[0]`` moved by one Metal3 track, as it must. ``make
handoff-bad`` rejects every broken input, the new typical-corner grid
included.

Not checked
===========

The input arcs (setup and hold of the inputs against the clocks, and the
clock pins' tree arcs) keep the writer's tables. The read-back compares
them only with flat timing, where they stay within 4.4 ps of it. The
writer's rule for dropping points was inferred from the tables, not from
its documentation. The tables are exact at the grid's points only, and
between them the view interpolates as any Liberty file does.
