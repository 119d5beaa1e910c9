Clock tree from the first pass's figures
========================================

The first full pass left three clock misses (runs/signoff-01): 776 ps of
clock-pin slew at typical on 67 pins below the FIR's clock gates, SRAM clock
pins only 0.40 ns ahead of the registers on extracted parasitics against a
planned 0.6 to 1.4 ns, and a Metal2 antenna on one leaf. Leaves of six sinks
everywhere also cost buffers where the ECO needs no room. We rebuilt the tree
from those figures (flow/cts.tcl, commit 8deea4e, variant fast). All figures
here are on placement parasitics, from ``4_cts.log`` and the own clock and
ECO slot reports on ``4_cts.odb``.

What changed
------------

- Leaves take eight sinks, the Liberty fanout limit, and a leaf within 50 um
  of an ECO area is split to six. A split whose parent is full splits the
  parent first, so every copy stays on its level (73 copies).
- Each of the 13 clock gates (sg13g2_slgcp_1, the kit's only size) drives a
  buf_16 placed on it, and the gated tree hangs on that buffer.
- The SRAM clock pins are no longer fed by a hand-placed chain from the
  trunk's end. Each SRAM is tapped from the register tree's net whose
  arrival, plus a branch along the channels (buf_16 every 250 um, a buf_8
  5 um off the pins), gives a lead of 1.1 ns over the registers' mean. The
  tap is chosen, measured and corrected in three passes.
- The tree builder puts a buffer every 100 um on long branches, and clock
  nets route on Metal3 to Metal5.

SRAM taps
---------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap net (pass 3)
     - Tap arrival (ns)
     - Branch (um)
     - Lead, passes 1, 2, 3 (ns)
   * - u_sol_h_ram
     - clknet_1_0_3_clk_core_regs
     - 1.60
     - 312
     - 1.55, 0.70, 1.34
   * - u_sol_g_ram
     - clknet_2_3_0_clk_core_regs
     - 1.87
     - 421
     - 1.15, 1.31, 1.04
   * - u_fft_rx_ram0
     - clknet_1_1_1_clk_core_regs
     - 1.44
     - 1,168
     - 1.36, 1.35, 1.06
   * - u_fft_rx_ram1
     - clk_core_regs
     - 0.95
     - 1,307
     - 1.02, 1.38, 1.41
   * - u_fft_ref_ram0
     - clknet_1_1_1_clk_core_regs
     - 1.44
     - 944
     - 1.39, 1.18, 1.19
   * - u_fft_ref_ram1
     - clknet_1_1_0_clk_core_regs
     - 1.26
     - 1,118
     - 1.16, 1.52, 1.26
   * - u_cap_ram0
     - clknet_2_1_1_clk_core_regs
     - 1.84
     - 418
     - 1.35, 1.06, 1.05
   * - u_cap_ram1
     - clknet_1_1_3_clk_core_regs
     - 1.75
     - 507
     - 1.32, 1.37, 1.06
   * - u_acc_x_ram0
     - clknet_1_1_1_clk_core_regs
     - 1.44
     - 927
     - 1.22, 1.36, 1.21
   * - u_acc_x_ram1
     - clknet_0_clk_core_regs
     - 1.11
     - 1,444
     - 1.08, 1.23, 1.26
   * - u_acc_p_ram0
     - clknet_1_1_3_clk_core_regs
     - 1.75
     - 726
     - 0.97, 1.00, 1.02
   * - u_acc_p_ram1
     - clknet_1_1_3_clk_core_regs
     - 1.75
     - 949
     - 0.84, 0.87, 0.88

The upper nets of the tree lie in the middle channel and the spine, so the
north and south rows need branches of 0.9 to 1.4 mm. The correction between
passes is coarse: a tap moves a whole tree level, 0.1 to 0.25 ns, and the
branch's delay is estimated from its length, so a few SRAMs move the wrong
way in the second pass. All twelve end within 0.88 to 1.41 ns.

Results
-------

::

   PASS sram_offset_slow           clk_core -1.102 ns, window -1.4 to -0.6 ns at the slow corner
   PASS clock_fanout               1351 clock drivers, largest fanout 8, limit 8
   INFO clk_core slow registers       5431 sinks  min  2.432  mean  3.033  max  3.788  skew  1.356
   INFO clk_core fast SRAM mean against register mean -0.522 ns
   FAIL eco_leaf_sinks             over 6 sinks: clkbuf_leaf_28_u_fir.active_clk (8), clkbuf_leaf_173_clk_core_regs (8), ... and 3 more

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (signoff-01, placement parasitics)
     - This tree
   * - SRAM lead at the slow corner
     - 0.65 ns
     - 1.10 ns
   * - largest clock fanout
     - 8
     - 8
   * - clock drivers
     - not read
     - 1,351 (1,373 buffers, 67 inverters, 13 gates)
   * - register arrival spread at the slow corner
     - 1.1 ns
     - 1.36 ns
   * - hold after repair, fast corner
     - met
     - +0.05 ns

Two things went wrong. First, eight leaves that the ECO slot report counts
as beside an ECO area kept eight sinks. The tree script judges "within
50 um" from pin positions and the report from cell outlines, so leaves at
the edge of the reach fall between them. The ECO still finds free slots on
the other 133 leaves there, but the own check fails and stays listed; the
script should measure as the report does. Second, the registers' spread
grew to 1.36 ns (finding FP2). We have not traced its cause in this pass.
The hold repair absorbs it at the cost of hold cells, and the skew target of
the plan (0.19 ns between neighbours) is not checked by any report yet.
