Placement at 12 taps
====================

The same flow on commit 8307b6e, with NUM_TAPS set to 12 from the first
count. Nothing else changed in the RTL or the flow.

::

   stage         cells     area_um2    logic     ties      buffers buffer_um2    gates    flops
   floorplan     51523       769496    51521        2        0            0       13     5422
   placement     63541       874978    51521      761    11259        99709       13     5422

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 taps
     - 12 taps
   * - logic cells
     - 59,058
     - 51,521
   * - placed cells
     - 73,411
     - 63,541
   * - core (um)
     - 2,326 x 1,550
     - 2,262 x 1,508
   * - WNS / TNS (ns)
     - -0.24 / -0.62
     - -0.10 / -0.25

Four taps saved 7,500 logic cells and 9,900 placed cells. The placed count is
still about twice the 32,000 of the plan, and NUM_TAPS cannot go lower, so
the count stays open with this figure.

::

   u_butterfly.v_re_2[38]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.71    6.82   -0.10 (VIOLATED)
   u_butterfly.v_re_2[36]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.67    6.76   -0.09 (VIOLATED)
   u_fir.group_sum_re[46]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.72    6.75   -0.04 (VIOLATED)

The butterfly's stage-2 add and the FIR's Dadda reduction are the paths to
shorten in the RTL. The regions stay well below their limits: the FIR band is
at 42.8%, the spine at 45.0%, the channels at 29 to 45%, the ECO areas at 33
and 15% (limit 60%) and every pin-edge strip below 37% (limit 65%). The plan
check still fails on the outline (2,262 by 1,508 um), the spine (315 um) and
the channels (234 um), all of which follow from the cell area. Hold was not
repaired, and nothing was routed.
