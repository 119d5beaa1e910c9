Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit 76d1233.
Verdict: OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Failed items
   * - lock
     - pass
     - 0
   * - design
     - pass
     - 0
   * - bench
     - pass
     - 0
   * - coverage
     - pass
     - 0
   * - mutants
     - open
     - 1
   * - gatesim
     - pass
     - 0
   * - size
     - pass
     - 0
   * - equiv
     - pass
     - 0
   * - rtl
     - pass
     - 0
   * - structure
     - pass
     - 0
   * - crossings
     - pass
     - 0
   * - frozen
     - pass
     - 0
   * - placement
     - pass
     - 0
   * - macros
     - pass
     - 0
   * - grid
     - pass
     - 0
   * - routing
     - pass
     - 0
   * - antenna
     - pass
     - 0
   * - power
     - pass
     - 0
   * - ir
     - pass
     - 0
   * - drc
     - pass
     - 0
   * - lvs
     - pass
     - 0
   * - corners
     - pass
     - 0
   * - parasitics
     - pass
     - 0
   * - slack
     - pass
     - 0
   * - clocks
     - pass
     - 0
   * - electrical
     - pass
     - 0
   * - sdc
     - pass
     - 0
   * - constrained
     - pass
     - 0
   * - exceptions
     - pass
     - 0
   * - rebuilt
     - n/a
     - 0
   * - levels
     - n/a
     - 0
   * - goals
     - pass
     - 0
   * - faults
     - n/a
     - 0
   * - record
     - n/a
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed_cells
     - 67228
   * - cell_area_um2
     - 997849.2384
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 58.75262628693373
   * - setup_slack_ns
     - 0.031572
   * - hold_slack_ns
     - 0.034996
   * - clock_latency_ns
     - 2.531321989662302
   * - clock_skew_ns
     - 0.8777970000000002
   * - port_skew_ns
     - 0.287678989662302
   * - clock_slew_ps
     - 66.27
   * - wire_length_um
     - 3697947.4
   * - vias
     - 455498
   * - router_violations
     - 0
   * - power_mw
     - 96.27242000910438
   * - ir_drop_pct
     - 0.1699166666666585
   * - ir_drop_mv
     - 2.038999999999902

.. list-table::
   :header-rows: 1

   * - Own check
     - Status
     - Failed rules
   * - plan_check.txt
     - missing
     - 0
   * - clock_report.txt
     - pass
     - 0
   * - eco_slots.txt
     - pass
     - 0
   * - utilization.txt
     - pass
     - 0
   * - antenna_strict.txt
     - pass
     - 0
