Overflow ECO with a registered flag
===================================

Revision B is revision A's final database after the overflow ECO
(flow/eco.tcl with flow/eco_steps.tcl, flow/eco_patch.py and
flow/eco_logic.py). This run is the ECO stage of the release's
``make signoff`` (runs/signoff-04), on revision A from the same checkout.
Its record is the script's own ``6_eco.txt``, quoted below, and the
sign-off of revision B.

Run eco-02 left three misses that the ECO's own repair could not reach,
since it may not touch revision A's cells. We fixed each at its cause in the
patch, tried it twice on signoff-03's revision A and once on the release's
revision A in scratch checkouts, and then ran the release.

Causes and fixes
----------------

The flag gathered the saturating writes of three lanes, two of them at
opposite ends of the accumulator, through size-1 gates in the cycle of the
write (-1.24 ns, 96 and 101 fF on two of its gates). The patched RTL now
registers each bank's saturating write beside its sums (``x_saturated``,
``p_saturated``) and registers the clear as well (``clear_delayed``), and
the flag sets from those flops a cycle later. With the clear delayed by the
same cycle, a saturating write in the cycle of a clear still keeps the flag
set, and the unit bench's twelve meeting cases pass unchanged.
doc/interface.rst says that the flag rises one cycle after the write.

The first trial of that patch read -0.98 ns at pclk's ``prdata``, and the
ECO's hold repair added 90 cells, 432 in all against the bound of 400. The
copies that the patch builds from the new netlist read the raw port nets
and the APB flops' outputs, ahead of the input buffers and hold cells that
revision A's repair had put there, so every rebuilt APB path missed pclk's
0.6 ns hold uncertainty and got new delay cells, which then cost setup on
the paddr paths::

   after: setup -0.985 ns, TNS -14.65 ns, hold 0.042 ns, write data setup 1.007 ns, APB outputs setup -0.985 ns

With the ports read after their buffers, the second trial still missed hold
by 0.35 ns on 36 pclk endpoints after routing, mostly prdata's hold loops,
and came to 423 cells.
Copies now read a port after its buffer and hold cells, and an APB register
after the one delay cell that revision A put on its output, where there is
one. The other causes were smaller. A new flop placed again after its scan
neighbour was chosen had moved 900 um from it, so its scan input loaded an
SRAM's data net (1.98 ns of slew at ``u_fft_ref_ram0`` B_DIN[2]); new flops
now keep their first place. A net that revision A had at the fanout limit
got one load more (fanout 9); its nearest old loads now join the new ones
behind the buffer. New nets longer than 500 um get a buffer at their driver.
The script's last count left out the fill it places again.

The patch
---------

::

   Registers whose next state changed: 133, new registers: 6
     new: u_accum.clear_delayed$_DFF_PN0_, u_accum.overflow$_DFFE_PN0P_, u_accum.p_saturated$_DFF_PN0_, u_accum.x_saturated$_DFF_PN0_, u_apb_regs.held_clear$_DFFE_PP_, u_apb_regs.read_clear$_DFFE_PN0P_
   Fanout buffers on database nets: 19
   Buffers on new nets longer than 500 um: 4
   Cells added: 307, cells removed: 120, pins moved: 150

.. list-table::
   :header-rows: 1

   * - New flop
     - Clock leaf joined
     - Sinks before
     - Scan chain and place
   * - u_accum.clear_delayed
     - clkbuf_leaf_165_clk_core_regs, 35 um away
     - 4
     - chain 5, ahead of u_fft.ref0_b_write_data[4] (position 212)
   * - u_accum.overflow
     - clkbuf_leaf_627_clk_core_regs, 151 um away
     - 4
     - chain 0, ahead of u_accum.x0_write_data[31] (position 410)
   * - u_accum.p_saturated
     - clkbuf_leaf_468_clk_core_regs, 48 um away
     - 6
     - chain 0, ahead of u_accum.p0_write_data[31] (position 563)
   * - u_accum.x_saturated
     - clkbuf_leaf_627_clk_core_regs, 151 um away
     - 5
     - chain 0, ahead of u_accum.read_c_re[30] (position 298)
   * - u_apb_regs.held_clear
     - clkbuf_5_16_0_pclk, 17 um away
     - 4
     - chain 7, ahead of u_apb_regs.read_request (position 74)
   * - u_apb_regs.read_clear
     - clkbuf_leaf_185_clk_core_regs_part86, 62 um away
     - 4
     - chain 6, ahead of u_apb_regs.read_ack (position 788)

Timing through the ECO
----------------------

::

   before: setup 0.028 ns, TNS 0.00 ns, hold 0.023 ns, write data setup 2.259 ns, APB outputs setup 1.663 ns
   after routing: setup -0.400 ns, TNS -0.40 ns, hold -0.363 ns, write data setup 0.902 ns, APB outputs setup 2.06 ns
   repair_timing -hold failed: RSZ-3009
   hold delay cells: 9
   repair: 75 cells added, 0 removed, 3 resized
   after: setup 0.029 ns, TNS 0.00 ns, hold 0.026 ns, write data setup 0.856 ns, APB outputs setup 0.556 ns
   cells added 386, removed 120, resized 0, moved 0 (added or moved 386)
   antenna nets 0, router DRC violations 0

The flow's own figures meet setup and hold at the end. The hold repair still
stops once on a held port (RSZ-3009), and our delay-cell step covers what it
leaves. Most of the 75 repair cells are hold buffers on pclk paths that the
patch rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-02 (signoff-03)
     - eco-03
   * - setup at the slow corner, flow's figure
     - -1.245 ns
     - +0.029 ns
   * - hold, flow's figure
     - +0.004 ns
     - +0.026 ns
   * - cells added by the patch and its repair
     - 298
     - 386
   * - new flops
     - 3
     - 6

What was not checked
--------------------

The two trials ran on signoff-03's revision A in a scratch checkout and were
read with OpenSTA on their own extraction, at the slow and fast corners in
func mode only. We did not look for why the ECO's hold repair still stops on
a held port. The flag and x_saturated joined a leaf 151 um away, the
nearest with a free slot; the clock check passes on it.
