Clock trees of the first full pass
==================================

The first tree runs started from the placed database with scan stitched
(seven chains on clk_core, one on pclk) and the flow constraints, in which
scan_en and scan_mode are free. Each variant below was built in a scratch
session of its own and read with the placement's parasitics at the slow
corner. Arrivals are the late rising arrival at each register clock pin.

Trunk and repeaters
-------------------

With repeaters every 100 um, as the kit's notes suggest for the root, the
register tree of clk_core got 929 buffers and at least 15 of them on every
path, and the registers saw the clock between 2.75 and 3.71 ns. A path
report showed chains of buffers with one load each, 0.13 ns a stage, along
the H-tree's branches across the 2.2 mm core.

::

   0.82 ^ wire29198/X (sg13g2_buf_16)
   1.46 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
   1.60 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
   1.73 ^ clkbuf_1_0_0_clk_core_regs/X (sg13g2_buf_16)
   1.86 ^ clkbuf_1_0_1_clk_core_regs/X (sg13g2_buf_16)
   1.99 ^ clkbuf_1_0_2_clk_core_regs/X (sg13g2_buf_16)
   2.13 ^ clkbuf_2_1_0_clk_core_regs/X (sg13g2_buf_16)

.. list-table::
   :header-rows: 1

   * - Variant
     - Settings besides leaves of 8
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - WNS before repair (ns)
   * - A
     - repeaters 100 um, buffers 4, 8, 16
     - 2.75
     - 3.06
     - 3.71
     - not read
   * - B
     - no repeater distance, balanced levels
     - 1.84
     - 2.32
     - 3.19
     - -0.84
   * - C
     - repeaters 200 um, balanced levels, buffers 8 and 16
     - 2.44
     - 2.87
     - 3.83
     - -0.90
   * - D
     - as B, clusters of 100 um, leaf buffer buf_8
     - 1.91
     - 2.26
     - 2.94
     - -0.69
   * - E
     - repeaters 200 um
     - 2.36
     - 2.68
     - 3.37
     - -0.64
   * - F
     - as D, two clustering levels
     - 1.94
     - 2.27
     - 2.94
     - -0.62
   * - G
     - as D, repeaters 400 um
     - 1.85
     - 2.27
     - 2.88
     - -0.70

We took D. F and G differ from it by less than the spread between runs. The
spread of about 1 ns is not between gated and free branches (the FIR's gated
registers sit at 2.13 ns mean against 2.32 for the rest) but by place: the
middle of the core sees the clock at about 2.1 ns and the south-east corner
at about 2.8 ns. It stays open and is listed in the sign-off record.

Leaves beside the ECO areas
---------------------------

With leaves of eight, 26 leaves within 50 um of the ECO areas carried more
than six sinks, and splitting them failed where the parent net already had
eight loads. The trees are now built with leaves of six, which leaves two
free slots on every leaf. The tree builder still gave pclk's root sixteen
loads and one balancing buffer beside the north ECO area seven, so any
driver over its limit gets copies on the same input, each taking a group of
neighbouring loads.

SRAM clock pins
---------------

The plan wants the SRAM clock pins about 1 ns ahead of the registers. A tree
of our own from the clock port, with one buffer for each group of three SRAMs,
arrived later than the registers (mean offset +0.06 ns), since one buffer
drove 2.5 mm of wire to the far group (2.47 ns on that stage). A second call
of the tree builder for the SRAM net alone stopped with CTS-0065. The SRAM
group buffers now hang on the register tree's trunk, where the clock reaches
the middle of the core, and skip the five levels below it.

.. list-table::
   :header-rows: 1

   * - SRAM tree
     - SRAM mean (ns)
     - Register mean (ns)
     - Offset (ns)
   * - own tree from the port
     - 2.25
     - 2.19
     - +0.06
   * - from the trunk's end
     - 1.52
     - 2.31
     - -0.80

The clock report passes the offset at -0.80 ns (window -1.4 to -0.6 ns) and
the fanout rule with at most eight loads on every clock driver.
