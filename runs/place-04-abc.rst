Delay-driven mapping against the area script
============================================

Synthesis maps with ORFS's ABC area script (``ABC_AREA = 1``), with the
clock period passed to ABC as ``-D 7270``. The closing note of the first pass
blamed flat ABC for bringing every path down to the longest one, so we tried
ABC's delay-driven script (``ABC_AREA = 0``, the ``&if``/``&synch2`` passes of
``abc_speed.script``) once, at the same period, and judged it at placement.
Both runs used the fixed outline, the same floorplan, the new placement steps
(SRAM read buffers, control trees, port buffers) and four threads.

.. list-table::
   :header-rows: 1

   * - Script
     - Synthesized area (um2, macros included)
     - Floorplan utilization
     - Placed cells
     - Placed cell area (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - area (``ABC_AREA = 1``)
     - 2,194,127
     - 51.9%
     - 64,195
     - 887,401
     - -0.18
     - -0.32
   * - delay (``ABC_AREA = 0``)
     - 2,462,766
     - 55.3%
     - 75,564
     - 1,059,394
     - -0.67
     - -84.38

The delay script gave 19% more placed cell area and 45% more buffers, and its
placement timing was worse, not better: the larger netlist spreads further
over the fixed core, and the paths that bind are the FIR's reduction tree and
the butterfly, whose structure the RTL already sets. We keep the area script.
The figures are from ``build/flow/logs/.../3_place.log`` of the two variants
(``FLOW_VARIANT=speed ABC_AREA=0`` for the second), at slow corner with ideal
clocks. The second run was not taken further than placement.
