==================================
Trial placement of both IHP levels
==================================

This run took the first full-size netlists of both levels through the
floorplan, power grid, scan swap, global placement and one round of design
repair, at 120 MHz with the slow corner (1.08 V, 125 C), 5% derate and
0.25 ns setup uncertainty. Clocks are ideal at this stage, so hold is
reported but not repaired. ``SCORER_PRODUCTS`` is 3.

Both levels met setup at placement, so the trial netlist needed no RTL
change for long paths. The worst paths are boundary paths, all with the
registered ports that the plan asks for.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cell area (um2)
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``edu_quad``
     - 18,157
     - 335,905
     - 54.0 % (cells and SRAMs over core)
     - +0.599
     - -0.352
   * - ``edu_top``
     - 22,827
     - 526,370
     - 90.3 % (partitions counted as macros)
     - +0.258
     - -0.692

The partition's worst setup paths were ``xi_valid`` to the remote input
buffer (+0.599 ns), ``xo_ready`` to the remote output buffer (+0.765 ns)
and the SRAM read of bank 0 into its read-data flops (+0.847 ns). The top's
was ``s_evt_tvalid`` into the event port's skid register (+0.258 ns). Reset
recovery paths were the longest chains of buffers (the partition's at
+1.618 ns), because synthesis leaves the reset nets unbuffered and repair
strings buffers along them. The clock tree will replace these with a
proper reset tree.

The partition core is 1,401 x 1,240 um with the four SRAMs flush to the
north (R0) and south (MX) edges and the pins on the east edge at the south
end of the band. The top is 3,302 x 2,540 um (1.30:1). Its spine came out
486 um wide instead of the planned 330 um, because the partition is squarer
than the plan's estimate and the aspect ratio was held.

Open after this run, and taken up in the routed runs:

- The partition grid had no Metal5 straps over the standard cells, only
  over the SRAMs.
- Inferred clock gates had their test enable tied low, so shift would not
  reach the flops behind them.
- ``scan_en`` had no buffer tree, and the 130 event inputs had no port
  buffer at the channel mouth.
- The top's cell count is 17,801 at synthesis against the plan's 12,000,
  almost all of it the event FIFOs (3,328 storage bits).

.. image:: pictures/edu_quad_trial_place.png
   :width: 45%

.. image:: pictures/edu_top_trial_place.png
   :width: 45%
