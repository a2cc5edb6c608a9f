.. Tables of release 2.0, generated at its commit 60b538136b13 by scripts/integration_tables.py
   (make integration-tables) from the final DEF of edu_top (sha256 a6f5caeae288) and of edu_quad
   (303c5029dbb6) and from the sign-off outputs of both. Kept as generated there, since the same
   levels now build release 2.1.

.. begin outline

.. list-table:: Outline (um), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Item
     - Size
     - Corners
     - Orientation
   * - die
     - 3017.28 x 2320.92 (1.30:1)
     - 0, 0 to 3017.28, 2320.92
     -
   * - ``u_quad0``
     - 1254.72 x 1137.78
     - 2.40, 1179.36 to 1257.12, 2317.14
     - R0
   * - ``u_quad1``
     - 1254.72 x 1137.78
     - 1760.16, 1179.36 to 3014.88, 2317.14
     - MY
   * - ``u_quad2``
     - 1254.72 x 1137.78
     - 2.40, 3.78 to 1257.12, 1141.56
     - MX
   * - ``u_quad3``
     - 1254.72 x 1137.78
     - 1760.16, 3.78 to 3014.88, 1141.56
     - R180
   * - spine
     - 503.04 wide
     - x 1257.12 to 1760.16
     -
   * - channels
     - 37.80 tall
     - y 1141.56 to 1179.36
     -

.. end outline

.. begin pins

.. list-table:: Signal pins by edge, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer (pins)
     - Pin size (um)
     - Centres (um)
     - Budget, functional (ns)
   * - west
     - event stream
     - 129 input, 1 output
     - Metal3 (65), Metal5 (65)
     - 0.72 x 0.20
     - y 1143.66 to 1176.84
     - 3.3 in, 3.3 out
   * - east
     - drain stream
     - 1 input, 74 output
     - Metal3 (38), Metal5 (37)
     - 0.72 x 0.20
     - y 1143.66 to 1176.42
     - 3.75 in, 3.75 out
   * - north
     - scan sync
     - 2 input
     - Metal2 (2)
     - 0.20 x 0.72
     - x 1458.24 to 1464.48
     - 4.6 in
   * - north
     - register port
     - 65 input, 41 output
     - Metal2 (87), Metal4 (19)
     - 0.20 x 0.72
     - x 1267.20 to 1750.08
     - 8.3 in, 8.3 out
   * - north
     - clocks and resets
     - 4 input
     - Metal2 (3), Metal4 (1)
     - 0.20 x 0.72
     - x 1458.24 to 1519.68
     -
   * - south
     - test
     - 11 input, 9 output
     - Metal2 (16), Metal4 (4)
     - 0.20 x 0.72
     - x 1267.20 to 1750.08
     -

.. end pins

.. begin straps

.. list-table:: Supply straps across the die, horizontal (um), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres, y
   * - VDD
     - TopMetal2
     - 38
     - 6.00
     - 60.00
     - 50.46 to 2270.46
   * - VSS
     - TopMetal2
     - 39
     - 6.00
     - 60.00
     - 20.46 to 2300.46

The supply pin shapes cover 20.0% of the outline on TopMetal2, where the kit's technology LEF asks at least 25% in every 200 um window.

.. list-table:: Other supply pin shapes, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
   * - VDD
     - TopMetal2
     - 38 pin shapes of 2.00 x 6.00 on the east edge, one at each strap end
   * - VDD
     - TopMetal2
     - 38 pin shapes of 2.00 x 6.00 on the west edge, one at each strap end
   * - VDD
     - TopMetal2
     - 3.00 um strap at y 1150.00, x 2.40 to 1309.40
   * - VDD
     - TopMetal2
     - 3.00 um strap at y 1150.00, x 1725.40 to 3014.88
   * - VSS
     - TopMetal2
     - 39 pin shapes of 2.00 x 6.00 on the east edge, one at each strap end
   * - VSS
     - TopMetal2
     - 39 pin shapes of 2.00 x 6.00 on the west edge, one at each strap end

.. end straps

.. begin drop

.. list-table:: Static IR drop per rail (%), limit 3 in all, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Rail
     - Partition (share 1.8)
     - Top (share 1.2)
     - Block
     - Left to the die
   * - VDD
     - 0.028
     - 0.125
     - 0.153
     - 2.847 (34.1 mV of 1.20 V)
   * - VSS
     - 0.027
     - 0.108
     - 0.135
     - 2.865 (34.4 mV of 1.20 V)

The drop is that of the workload run's activity, 108.3 mW for the block with its partitions at typ_1p20V_25C.

.. end drop

.. begin strap drop

.. list-table:: Drop along the straps themselves, an estimate (not run), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Rail
     - Straps
     - mA a strap
     - Fed at both ends, mV
     - Fed at one end, mV
     - Left to the die, both ends fed (%)
   * - VDD
     - 38 x 6.00 um, 7.29 ohm each (0.0145 ohm a square)
     - 2.38
     - 2.17 (0.18%)
     - 8.67 (0.72%)
     - 2.67
   * - VSS
     - 39 x 6.00 um, 7.29 ohm each (0.0145 ohm a square)
     - 2.31
     - 2.11 (0.18%)
     - 8.43 (0.70%)
     - 2.69

The estimate spreads the workload's current evenly over the straps of each rail and along them.

.. end strap drop

.. begin clocks

.. list-table:: Clock arrival by corner (ns), neighbours at 5.1 ns, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Corner
     - ``core_clk``, mean at the top's registers
     - ``axil_clk``, mean
     - ``core_clk`` to every flop and SRAM, both levels
     - ``core_clk`` lag of the neighbours
     - ``axil_clk`` lag
   * - slow_1p08V_125C
     - 4.179
     - 4.382
     - 3.758 to 4.492, skew 0.338
     - 0.921
     - 0.718
   * - typ_1p20V_25C
     - 2.632
     - 2.76
     - 2.38 to 2.811, skew 0.181
     - 1.10
     - 1.10
   * - fast_1p32V_m40C
     - 1.777
     - 1.883
     - 1.62 to 1.899, skew 0.109
     - 1.10
     - 1.10

.. end clocks

.. begin delays

.. list-table:: Port delays as the sign-off timer read them, maximum / minimum (ns, from the mean clock arrival), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Mode
     - Ports
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func
     - event stream inputs (129)
     - 4.221 / 0.00
     - 4.40 / 0.00
     - 4.40 / 0.00
   * - func
     - event stream outputs (1)
     - 3.30 / -0.921
     - 3.30 / -1.10
     - 3.30 / -1.10
   * - func
     - drain stream inputs (1)
     - 4.671 / 0.00
     - 4.85 / 0.00
     - 4.85 / 0.00
   * - func
     - drain stream outputs (74)
     - 3.75 / -0.921
     - 3.75 / -1.10
     - 3.75 / -1.10
   * - func
     - scan sync inputs (2)
     - 5.521 / 0.00
     - 5.70 / 0.00
     - 5.70 / 0.00
   * - func
     - register port inputs (65)
     - 9.018 / 0.00
     - 9.40 / 0.00
     - 9.40 / 0.00
   * - func
     - register port outputs (41)
     - 8.30 / -0.718
     - 8.30 / -1.10
     - 8.30 / -1.10
   * - func
     - test inputs (9), test outputs (9)
     - 3.333 to 6.666 / 0.00
     - 3.333 to 6.666 / 0.00
     - 3.333 to 6.666 / 0.00
   * - shift
     - every port with a delay (333)
     - 16.00 / 0.00
     - 16.00 / 0.00
     - 16.00 / 0.00

.. end delays

.. begin slack

.. list-table:: Worst slack (ns), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Timing
     - Mode
     - Corner
     - Setup
     - Hold
   * - ``edu_quad_compact``, sign-off
     - func
     - slow_1p08V_125C
     - +0.632
     - +0.309
   * - ``edu_quad_compact``, sign-off
     - func
     - typ_1p20V_25C
     - +1.264
     - +0.174
   * - ``edu_quad_compact``, sign-off
     - func
     - fast_1p32V_m40C
     - +1.614
     - +0.089
   * - ``edu_quad_compact``, sign-off
     - shift
     - slow_1p08V_125C
     - +8.773
     - +0.309
   * - ``edu_quad_compact``, sign-off
     - shift
     - typ_1p20V_25C
     - +9.873
     - +0.174
   * - ``edu_quad_compact``, sign-off
     - shift
     - fast_1p32V_m40C
     - +10.540
     - +0.089
   * - ``edu_top_compact``, sign-off
     - func
     - slow_1p08V_125C
     - +0.241
     - +0.372
   * - ``edu_top_compact``, sign-off
     - func
     - typ_1p20V_25C
     - +1.348
     - +0.207
   * - ``edu_top_compact``, sign-off
     - func
     - fast_1p32V_m40C
     - +1.703
     - +0.095
   * - ``edu_top_compact``, sign-off
     - shift
     - slow_1p08V_125C
     - +4.175
     - +0.348
   * - ``edu_top_compact``, sign-off
     - shift
     - typ_1p20V_25C
     - +5.539
     - +0.183
   * - ``edu_top_compact``, sign-off
     - shift
     - fast_1p32V_m40C
     - +6.312
     - +0.095
   * - both levels flat, own script
     - func
     - slow_1p08V_125C
     - +0.049
     - +0.310
   * - both levels flat, own script
     - func
     - typ_1p20V_25C
     - +1.673
     - +0.174
   * - both levels flat, own script
     - func
     - fast_1p32V_m40C
     -
     - +0.089
   * - both levels flat, own script
     - shift
     - slow_1p08V_125C
     -
     - +0.310
   * - both levels flat, own script
     - shift
     - typ_1p20V_25C
     -
     - +0.174
   * - both levels flat, own script
     - shift
     - fast_1p32V_m40C
     -
     - +0.089

The flat run's verdict is PASS. Its least setup slack, +0.049 ns, ends at ``m_pix_tdata[25]`` and its least hold slack, +0.089 ns, at ``u_quad0/g_bank[0].u_bank.u_ram.u_macro``.

.. end slack

.. begin chains

.. list-table:: Scan chains, traced in the final netlists, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Top segment
     - Partition segment
   * - 0
     - ``core_clk``
     - 2235
     - 734
     - ``u_quad0`` 1501
   * - 1
     - ``core_clk``
     - 2237
     - 735
     - ``u_quad0`` 1502
   * - 2
     - ``core_clk``
     - 2235
     - 734
     - ``u_quad1`` 1501
   * - 3
     - ``core_clk``
     - 2237
     - 735
     - ``u_quad1`` 1502
   * - 4
     - ``core_clk``
     - 2235
     - 734
     - ``u_quad2`` 1501
   * - 5
     - ``core_clk``
     - 2237
     - 735
     - ``u_quad2`` 1502
   * - 6
     - ``core_clk``
     - 2235
     - 734
     - ``u_quad3`` 1501
   * - 7
     - ``core_clk``
     - 2237
     - 735
     - ``u_quad3`` 1502
   * - 8
     - ``axil_clk``
     - 93
     - 93
     -

The longest chain shifts in 2,237 cycles, 89.48 us at 25 MHz.

.. end chains

.. begin ties

.. list-table:: SRAM pins tied in the partition's layout (4 SRAMs), from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Pin
     - Tied to
     - SRAMs
     - Bits each
   * - ``A_BIST_ADDR``
     - 0
     - 4
     - 9
   * - ``A_BIST_BM``
     - 0
     - 4
     - 32
   * - ``A_BIST_CLK``
     - 0
     - 4
     - 1
   * - ``A_BIST_DIN``
     - 0
     - 4
     - 32
   * - ``A_BIST_EN``
     - 0
     - 4
     - 1
   * - ``A_BIST_MEN``
     - 0
     - 4
     - 1
   * - ``A_BIST_REN``
     - 0
     - 4
     - 1
   * - ``A_BIST_WEN``
     - 0
     - 4
     - 1
   * - ``A_BM``
     - 1
     - 4
     - 32
   * - ``A_DIN``
     - 0
     - 4
     - 32
   * - ``A_DLY``
     - 1
     - 4
     - 1
   * - ``A_WEN``
     - 0
     - 4
     - 1
   * - ``B_BIST_ADDR``
     - 0
     - 4
     - 9
   * - ``B_BIST_BM``
     - 0
     - 4
     - 32
   * - ``B_BIST_CLK``
     - 0
     - 4
     - 1
   * - ``B_BIST_DIN``
     - 0
     - 4
     - 32
   * - ``B_BIST_EN``
     - 0
     - 4
     - 1
   * - ``B_BIST_MEN``
     - 0
     - 4
     - 1
   * - ``B_BIST_REN``
     - 0
     - 4
     - 1
   * - ``B_BIST_WEN``
     - 0
     - 4
     - 1
   * - ``B_BM``
     - 1
     - 4
     - 32
   * - ``B_DLY``
     - 1
     - 4
     - 1
   * - ``B_REN``
     - 0
     - 4
     - 1

.. end ties

.. begin verdicts

.. list-table:: Sign-off verdicts, from *Sign-off of release 2.0, clean run*
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Failed
     - Not applicable
     - Not run
     - DEF sha256
   * - ``edu_quad_compact``
     - PASS
     - 30
     - none
     - faults, frozen, levels, rebuilt
     - none
     - 303c5029dbb6
   * - ``edu_top_compact``
     - PASS
     - 31
     - none
     - faults, frozen, rebuilt
     - none
     - a6f5caeae288

.. end verdicts
