Routing the closure pass
========================

This run took the new RTL (commit 8deea4e, FIR taps chosen a cycle ahead,
butterfly adders mapped apart) through the new placement, tree, global route
and detailed route, as flow variant ``fast`` with eight threads. It is the
layout of run signoff-02.

Global route
------------

Global route repaired in the issue's order and ended with no overflow, no
antenna violation and hold met, but setup at -1.48 ns against the 2% gate of
-0.145 ns. The gate stopped detailed routing as it should:

::

   setup -1.475 ns (at least -0.145), hold 0.051 ns (at least 0), overflow 0
   not ready

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - global route
     - -1.47
     - -0.09
   * - electrical repair
     - -1.46
     - -0.09
   * - setup repair (sizing, swaps, clones)
     - -0.78
     - -0.11
   * - hold repair (setup margin 0.2 ns)
     - -0.78
     - +0.05
   * - antenna repair
     - -1.48
     - +0.05
   * - electrical and setup repair, incremental route
     - -1.48
     - +0.05

The worst endpoints are the FIR's ``group_sum_re[142]`` to ``[144]``, from
the multipliers' sample flops. On placement parasitics the same database
reads +0.04 ns and that path +1.08 ns, so 2.5 ns of the miss is in the
global-route estimate of the FIR band's wires. Antenna repair alone costs
0.7 ns on these paths, and the repair after it reads placement parasitics
(see below) and did not win it back.

Two faults of the repair order were found and fixed on the way. Antenna
repair had been emptying the strips (runs/grt-01). And once repair_antennas
has run, the resizer stops with ``[ERROR EST-0104] inconsistent parasitics
state`` on global-route parasitics, whether the incremental route is open or
not, so the repair after the diodes reads placement parasitics.

We routed it anyway with ``ROUTE_DESPITE_GATE``, whose reason the route log
and ``5_2_route_gate.txt`` keep, so that the extracted figures and the
routed repair could be judged. Detailed route ended with no violation after
the first pass of iterations, and no antenna violation, so neither antenna
round ran.

Routed repair
-------------

The first round extracted the routed database (OpenRCX in the same session)
and read:

::

   Routed repair round0: setup -2.785 ns, TNS -41.23 ns, hold -0.081 ns, 57 slew and 3 capacitance violations, 0 antenna nets

The repair changed 281 nets, and the incremental detailed route then stopped
on every net it had to read back:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(348, 1545.18) end=(348.48, 1545.6), layer Metal2 on net prdata[23]

Extraction in the same session leaves the wires in a state that the router
cannot read. The stage now extracts in a session of its own on the written
database (the hand-off's extraction script, which also restores the
technology LEF's via resistance of 20 ohm a cut where the flow's RC settings
left 2), and reads the SPEF back. That version has not run yet. For this
run the stage ran with ``ROUTED_REPAIR_ROUNDS=0``, which keeps the routed
database as it is, and the final stage wrote it. So the layout that was
signed off had no repair on routed parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
   * - global route
     - -1.48 (estimate)
     - -21.7
     - +0.05
     - 0
     - not routed
   * - detailed route, extracted
     - -2.79
     - -41.2
     - -0.08
     - 0
     - 0

The final database holds 68,362 cells and 965,101 um2 of standard cells
without fill.

What went unchecked: the routed repair with extraction in its own session,
and whether a repair round would have won back the 2.8 ns.
