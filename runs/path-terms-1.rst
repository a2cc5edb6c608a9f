==========================================
Flat timing against the top's sign-off
==========================================

The clean run of release 4.0 (*Sign-off of release 4.0, clean run*, at
eb4f851) signed the top off at +0.090 ns of setup, while the project's flat
timing read -0.308 ns at the drain outputs and -0.017 ns of hold at the
sync inputs. The hand-off stopped at its read-back, where ``scan_out[0]``,
``[2]``, ``[4]`` and ``[6]`` read 0.052 ns better on the top's fast view
than flat. We timed one path of each kind in both kinds of session, on that
run's own netlists, extraction and views, and split each slack into its
terms.

Sessions
========

Every session is one mode (functional) and one corner, with clocks
propagated and the SDC sourced as sign-off sources it. Each reads sign-off's
netlists and SPEF files of the clean run.

.. list-table::
   :header-rows: 1

   * - Session
     - Design
     - Constraints
   * - ``signoff_views``
     - sign-off's database of the top, partitions on their views, on
       sign-off's own timer
     - the committed SDC, which resolves the reference in the session
   * - ``flat_4.0``
     - both netlists flat, the partition's SPEF read for each instance, on
       the timer of the flat timing check
     - the committed SDC, as release 4.0's flat timing read it
   * - ``flat_contract``
     - as ``flat_4.0``
     - the SDC of numbers that the reference step writes (see Fix)

The first session gives sign-off's own slack for the drain path (+0.1140
ns, as in sign-off's setup report), and the second gives flat timing's
figures of the clean run (-0.3081, -0.0174 and -0.0094 ns), so each
reproduces the session it stands for.

The table comes from::

   make path-terms BUILD=<build folder of the clean run>

which writes ``checks/edu_top_hs/final/path_terms/path_terms.txt``. A
launch or capture clock is the arrival at the register or reference pin,
the port delay is the SDC's external delay, and the data path is the rest
of the arrival. Where the SDC gives numbers, the reference's arrival sits
inside the port delay.

Drain output, setup at the slow corner
======================================

``u_drain.u_stream.main_data[63]`` to ``m_pix_tdata[63]`` (ns):

.. list-table::
   :header-rows: 1

   * - Term
     - ``signoff_views``
     - ``flat_4.0``
     - Difference
   * - launch clock
     - 4.4174
     - 4.4174
     - 0
   * - data path
     - 3.2188
     - 3.2187
     - -0.0001
   * - reference clock (capture)
     - 4.3432
     - 3.6788
     - -0.6644
   * - output delay
     - -3.7500
     - -3.7500
     - 0
   * - uncertainty
     - -0.2500
     - -0.2500
     - 0
   * - CRPR
     - 0
     - +0.2422
     - +0.2422
   * - slack
     - +0.1140
     - -0.3081
     - -0.4221

The reference pin of ``signoff_views`` is
``u_ingress.g_queue[1].u_fifo.g_entry[6].stored[54]``, a top register.
``flat_4.0`` counts from ``u_quad1/u_config.templates[258]``, a register
inside a partition, whose clock passes through the partition's own tree.
Its early arrival is 0.664 ns before the top register's late one. The
clock pessimism credit of the shared tree gives back 0.242 ns of it, which
leaves -0.422 ns. The launch clock, the data path, the port delay and the
uncertainty agree to 0.1 ps. (The top's own worst path, +0.090 ns, is
another endpoint, ``u_ingress.u_port.main_data[69]``, so for this one path
the gap is 0.422 ns rather than 0.398 ns.)

The insertion lag differs too. At the slow corner ``flat_4.0`` measured the
mean ``core_clk`` arrival over all 18,461 registers as 3.8945 ns, where the
top's 6,249 registers give 4.1364 ns, so its lag was 1.2055 ns against
0.9636 ns. The lag moves the inputs' setup and the outputs' hold budgets at
the slow corner, not this path.

Sync input, hold at the fast and typical corners
================================================

``sync_frame`` to ``u_tracker.frame_event`` (ns):

.. list-table::
   :header-rows: 1

   * - Term
     - fast, ``signoff_views``
     - fast, ``flat_4.0``
     - typical, ``signoff_views``
     - typical, ``flat_4.0``
   * - reference clock (launch)
     - 1.6535
     - 1.5818
     - 2.4750
     - 2.3361
   * - data path
     - 0.1919
     - 0.1918
     - 0.2975
     - 0.2977
   * - capture clock
     - 1.8393
     - 1.8394
     - 2.7370
     - 2.7375
   * - uncertainty and hold time
     - -0.0484
     - -0.0484
     - -0.0942
     - -0.0942
   * - slack
     - +0.0545
     - -0.0174
     - +0.1297
     - -0.0094

The input's budget counts from the reference pin's early arrival. Flat, the
partition register arrives 0.072 ns (fast) and 0.139 ns (typical) earlier
than the top's reference, and that is the whole difference. The lag is the
planned 0.942 ns at both corners in both sessions.

Scan output, at the fast corner
===============================

``scan_out[0]``, launched by ``u_quad0/u_drain_out.spare_data[67]``. The
path crosses a partition, so its data term is split at the partition's
edge (ns):

.. list-table::
   :header-rows: 1

   * - Term
     - ``signoff_views``
     - ``flat_contract``
     - Difference
   * - top tree to the partition's edge
     - 1.1991
     - 1.1981
     - -0.0010
   * - partition, clock pin to ``scan_out[0]``
     - 0.8591
     - 0.9096
     - +0.0505
   * - top, partition pin to port
     - 0.6843
     - 0.6867
     - +0.0024
   * - setup slack
     - 3.2792
     - 3.2279
     - -0.0513
   * - hold slack
     - 0.7310
     - 0.7790
     - +0.0480

With the same reference on both sides (the hand-off's SDC of numbers is the
contract session's), only the partition's own term differs: its view gives
the clock-to-output arc 0.050 ns less than flat timing finds inside the
partition, both for setup and for hold. The same arc differs by 0.040 ns at
the slow corner and 0.047 ns at the typical one.

The partition alone shows where it comes from. Timed with the views' own
SDC on the partition's netlist, once with the parasitics from which its
views were written and once with sign-off's extraction of the partition,
the arrival at ``scan_out[0]`` at the fast corner is:

.. list-table::
   :header-rows: 1

   * - Point
     - Views' parasitics
     - Sign-off's extraction
   * - clock at ``u_drain_out.spare_data[67]``
     - 0.4243
     - 0.4670
   * - ``scan_out[0]``
     - 0.8019
     - 0.8539

The views were written from the router's own extraction, scaled to each
corner, while sign-off, flat timing and the hand-off read sign-off's
extraction. The two differ by 0.043 ns on the partition's clock tree and
0.015 ns on the output buffer's wire. The session was::

   read_liberty <cells and SRAM, fast>
   read_verilog <sign-off's netlist of edu_quad_hs>
   link_design edu_quad
   read_spef <views/edu_quad_fast.spef, or sign-off's fast_1p32V_m40C.spef>
   set ::clock_tree_built 1
   read_sdc views/edu_quad.views.sdc
   set_propagated_clock [all_clocks]
   report_checks -to [get_ports {scan_out[0]}] -path_delay max -format full

Findings
========

- Drain output and sync input: the term that differs is the reference, its
  pin and its arrival, and with it the pessimism credit and, at the slow
  corner, the lag. The committed SDC resolves ``at_mean_arrival`` and
  ``insertion_lag`` over the registers that a session can see, and flat
  timing sees the partitions' registers too. Sign-off, the hand-off and the
  integration notes (section Clocks) count the budgets from the top's own
  registers. Data paths, launch clocks, port delays and uncertainty agree
  to 0.6 ps.
- Scan outputs: the term that differs is the partition's clock-to-output
  arc, because the views were written from another extraction than the one
  sign-off signs off. This is a fault of the views.

With the reference of the contract (``flat_contract``), flat timing gives
+0.1139 ns on the drain path, +0.0539 ns (fast) and +0.1295 ns (typical)
on the sync path, within 0.6 ps of sign-off's session, so no path is left
to close in the layout for these two. The fixes, and what the clean run of
release 4.1 read, are in *Sign-off of release 4.1, clean run*.

Not covered
===========

Only these four paths were split. The other ports and partition pins are
compared by the views-against-flat check, which after the fix reads sign-off's
resolved constraints as before. The 0.1 ns difference that the two timers
give the same reference pin (one takes the pin's late arrival, the other
the early one with the pessimism credit) does not arise once the budgets are
numbers, and was not studied further.
