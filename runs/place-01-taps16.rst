First placement at 16 taps
==========================

This was the first run of the whole design through synthesis, floorplan,
power grid and global placement, at the planned NUM_TAPS of 16, on commit
45981a6. Its job was to count cells (DR10) and to see placed timing.

The count came out far above the plan. Synthesis gave 59,058 logic cells, and
placement added 13,578 buffers and 775 shared ties.

::

   stage         cells     area_um2    logic     ties      buffers buffer_um2    gates    flops
   floorplan     59060       872777    59058        2        0            0       17     5995
   placement     73411      1000357    59058      775    13578       121503       17     5995

The FIR maps to about 25,000 cells against the 16,000 of the estimate, the
butterfly to about 7,400 against 4,000 and the solver to about 7,000 against
4,500. Every flop is a scan flop with a reset (sg13g2_sdfrbpq_1), and the
5,995 flops are about 40% of the cell area. The 52% outline grew to
2,326 by 1,550 um, which widened the spine to 379 um and the channels to
247 um, so the plan check failed on the outline, the spine and the channels.

Placed timing was within the placement target of -0.36 ns:

::

   u_fir.held_im[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.68    6.92   -0.24 (VIOLATED)
   u_fir.total_im[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.70    6.84   -0.15 (VIOLATED)
   u_solver.partial[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.67    6.80   -0.12 (VIOLATED)
   u_butterfly.v_re_sum_1[35]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.69    6.75   -0.06 (VIOLATED)

The worst path runs from the FIR's symbol phase register through a fanout
tree into the 31-bit ripple add of the two partial sums. An earlier snapshot
of the RTL had -0.39 ns on the butterfly's stage-2 carry-propagate add, which
area mapping had turned into a chain of about 38 levels.

Decision: NUM_TAPS goes to 12, the bottom of its range, since even that
cannot bring the count near 32,000. Hold at the fast corner (-0.72 ns) was
not repaired in this run, and nothing was routed.
