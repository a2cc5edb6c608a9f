============================================
Views against flat timing on the compact top
============================================

``make view-compare`` times the top at each corner twice in the functional
mode, once flat with both levels' netlists and SPEF, and once with the
partition's Liberty view in each of the four places (*Partition views
against flat timing*). A partition pin or a top port fails when it reads
more than 0.1 ns better on the views in what the views model: the
partition's arcs and pin loads. In *Sign-off of release 2.1, clean run* the
check failed on ``edu_top_compact`` and passed on ``edu_top`` and
``edu_top_eco1``. This run traces that failure on the layouts of release
2.1 (final DEF 00d660234101, partition a900764293b8), which are those of
that record.

The failure
===========

The clean run's record quoted the first line of the check's table, the
drain port ``m_pix_tdata[40]``, which reads 0.162 ns better on the views.
That row is not the failure. For a top port the check judges only the
launch clock and the data path, and both are equal there. The failure
line names a partition pin:

.. code-block:: text

   endpoint              corner           check    flat   views    diff  where it arises
   m_pix_tdata[40]       slow_1p08V_125C  setup   0.250   0.412  +0.162  CRPR +0.085; capture clock +0.076; reference pin u_quad0/u_config.weights[46]$_DFFE_PN0P_/CLK flat, u_ingress.align_data[18]$_DFFE_PP0P_/CLK on views
   scan_out[2]           slow_1p08V_125C  setup   1.696   1.804  +0.107  launch clock +1.159; data path -1.136; capture clock +0.076; CRPR +0.008; ...
   u_quad1/scan_out[0]   slow_1p08V_125C  setup   1.696   1.803  +0.107  arc from the clock pin

   FAIL  slow_1p08V_125C setup: u_quad1/scan_out[0] reads +0.107 ns better on views in what they model (arc from the clock pin)
   VIEW COMPARE FAIL (1)

The path runs from ``u_quad1/u_event_in.spare_data[32]`` through the
partition pin ``scan_out[0]`` to the top port ``scan_out[2]``, which in
functional mode keeps 40% of the period as its output budget. At a
partition pin the check takes the whole slack difference as modelled, and
here it splits up as follows:

.. list-table:: ``u_quad1/scan_out[0]``, setup at the slow corner (ns)
   :header-rows: 1

   * - Part
     - Flat
     - Views
     - Views better by
   * - arrival at ``scan_out[2]`` (the partition's arc and the top's wire)
     - 7.2094
     - 7.1863
     - +0.023
   * - capture clock at the reference pin
     - 12.2067
     - 12.2831
     - +0.076
   * - clock reconvergence credit
     - 0.2823
     - 0.2899
     - +0.008
   * - slack
     - 1.6964
     - 1.8035
     - +0.107

Only 0.023 ns comes from the view. The other 0.084 ns is the reference
pin of the output budget.

Cause
=====

The SDC counts every port budget from a register near the mean clock
arrival (``at_mean_arrival``). The procedure takes the candidates from the
registers that the session can see. Flat, that is every register of both
levels, and it picks one inside a partition. On the views the partitions'
registers are gone and it picks a top register. At every corner the two
sessions therefore timed the ports against different registers:

.. list-table:: ``core_clk`` reference pin of the port budgets on ``edu_top_compact``
   :header-rows: 1

   * - Corner
     - Flat, before
     - Views, before
     - Sign-off, and both sessions after
   * - slow
     - ``u_quad0/u_config.weights[46]``
     - ``u_ingress.align_data[18]``
     - ``u_registers.read_hold[30]``
   * - typical
     - ``u_quad1/g_bank[3].u_bank.written_1[29]``
     - ``u_ingress.g_queue[0].u_fifo.out_data[44]``
     - ``u_registers.saturate_pin[2]``
   * - fast
     - ``u_quad1/g_bank[3].u_queue.write_ptr[0]``
     - ``u_ingress.g_queue[2].u_fifo.g_entry[5].stored[90]``
     - ``u_ingress.g_queue[0].u_fifo.g_entry[6].stored[55]``

Each of them lies close to the mean, but its clock path shares a different
part of the tree with the launching register, so the reconvergence credit
differs by up to 0.085 ns (on ``m_pix_tdata[40]``), and a partition
register's arrival passes through the partition's own tree. The insertion
lag differed too. At the slow corner the flat session measured the mean
over every register and set the drain outputs' hold budget to -1.022 ns,
where the views and sign-off set -0.942 ns. On the release tops the
references differed in the same way, but there the difference made the
partition pins read worse on the views (down to -0.121 ns), which the
check allows.
Neither the views nor the flat script is at fault, and the layouts and
constraints are not changed.

Even on the views the check's timer picked another top register than
sign-off did at every corner (``u_ingress.align_data[18]`` against
``u_registers.read_hold[30]`` at the slow corner, 0.6 ps apart in arrival
but 0.048 ns apart in reconvergence credit on ``m_pix_tdata[40]``). So a
reference measured again inside the check would still not be the one the
top is signed off with.

Fix
===

Both sessions of a corner now read the constraints as the level's
sign-off run resolved them, ``timing/func/CORNER/effective.sdc`` in its
output folder, in place of the committed SDC. That file names each budget's
reference pin and carries the measured lag as a number, so flat and views
time the ports against one register with one lag. Sign-off writes it in ns
and fF, and the session sets those units before reading it and stops if an
output load comes out above 1 pF. The judge now also fails where a port's
reference pin differs between the two sessions, since the slack difference
would then carry a constraint difference into the partition pins behind
it. The 0.1 ns tolerance is unchanged.

Sign-off's reference is the right one to share. The top is signed off on
the views, so sign-off chooses among the top's registers, and that register
exists in both sessions, while a partition register has no pin on a view.
Its lag is the one that the port budgets of the signed-off top carry. With
it, the two sessions differ only in what the views replace, which is what
the check is meant to judge. The flat timing script keeps the committed SDC
and its own reference. It still reads +0.250 ns at ``m_pix_tdata[40]``,
the figure on which the +0.15 ns flat goal is judged, against +0.364 ns
with sign-off's reference.

Results
=======

The compact levels' sign-off outputs came from a whole sign-off run of the
working build. For ``edu_top`` and ``edu_top_eco1`` the parasitics and the
resolved constraints came from ``signoff run --only parasitics,slack`` on
their release DEFs (33da9c94f7e1 and 8ed57b92cc25, partition b01eac0be5bc),
and both slack items passed (48 of 48). The scripts before the fix ran on
the same inputs.

.. list-table:: Views better (+) or worse (-) than flat in what they model, largest over all corners (ns)
   :header-rows: 1

   * - Level
     - Before, better
     - Before, worse
     - Before
     - After, better
     - After, worse
     - After
   * - ``edu_top_compact``
     - +0.107 (``u_quad1/scan_out[0]``, slow setup)
     - -0.179
     - FAIL
     - +0.054 (``u_quad1/cfg_wdata[10]``, slow hold)
     - -0.056
     - PASS
   * - ``edu_top``
     - +0.058 (``u_quad2/drn_data[53]``, fast setup)
     - -0.116
     - PASS
     - +0.058
     - -0.054
     - PASS
   * - ``edu_top_eco1``
     - +0.058 (``u_quad2/drn_data[53]``, fast setup)
     - -0.121
     - PASS
     - +0.058
     - -0.054
     - PASS

On every level the ports now differ by no more than what the views model
(at most +0.042 ns at ``scan_out[7]`` on the release tops), and
``m_pix_tdata[40]`` reads the same in both sessions:

.. code-block:: text

   m_pix_tdata[40]       slow_1p08V_125C  setup   0.364   0.364  +0.000  equal
   u_quad1/scan_out[0]   slow_1p08V_125C  setup   1.781   1.804  +0.023  arc from the clock pin
   slow_1p08V_125C setup pins: 1220 compared, views better by at most +0.041 ns, worse by at most 0.056 ns in what they model
   VIEW COMPARE PASS (tolerance 0.1 ns)

``make view-compare-bad CHECK_LEVEL=edu_top_compact`` still rejects the fast
view with the slow arcs and the missing top SPEF, and now also a slow view
whose ``drn_data[24]`` clock-to-output arcs are 0.15 ns faster (written by
``scripts/checks/break_view.py``). All four copies of the pin fail:

.. code-block:: text

   drn_data[24]: 2 arcs from core_clk, 4 delay tables each 0.15 ns faster
   FAIL  slow_1p08V_125C setup: u_quad0/drn_data[24] reads +0.193 ns better on views in what they model (arc from the clock pin)
   FAIL  slow_1p08V_125C setup: u_quad1/drn_data[24] reads +0.194 ns better on views in what they model (arc from the clock pin)
   FAIL  slow_1p08V_125C setup: u_quad2/drn_data[24] reads +0.189 ns better on views in what they model (arc from the clock pin)
   FAIL  slow_1p08V_125C setup: u_quad3/drn_data[24] reads +0.193 ns better on views in what they model (arc from the clock pin)

The compact top's ``checks-bad`` now runs this target.

Open
====

- The check now needs the level's sign-off timing outputs. A sign-off run
  that leaves out ``slack`` writes no resolved constraints, and the check
  then stops at its missing input.
- The ECO 2 top was not built when this ran. The check reads its inputs
  from the level's own sign-off folder, so it applies there unchanged once
  that level is listed in the checks' levels.
- The release tops were checked on ``--only`` sign-off runs, not on a whole
  run. Their layouts are the release ones.
- The flat timing script and sign-off still take different reference
  registers for the port budgets. This record changes neither.
