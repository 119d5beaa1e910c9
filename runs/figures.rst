Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit 089abca.
Verdict: OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Failed items
   * - lock
     - n/a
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
     - n/a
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
     - open
     - 1
   * - clocks
     - open
     - 2
   * - electrical
     - open
     - 6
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
     - 68637
   * - cell_area_um2
     - 980685.0144
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 58.24903084974262
   * - setup_slack_ns
     - -0.267738
   * - hold_slack_ns
     - 0.023333
   * - clock_latency_ns
     - 2.541615298043326
   * - clock_skew_ns
     - 1.051488
   * - port_skew_ns
     - 0.1837882980433263
   * - clock_slew_ps
     - 161.071
   * - wire_length_um
     - 3626022.87
   * - vias
     - 451884
   * - router_violations
     - 0
   * - power_mw
     - 92.7104637478998
   * - ir_drop_pct
     - 0.15333333333333865
   * - ir_drop_mv
     - 1.8400000000000638

.. list-table::
   :header-rows: 1

   * - Own check
     - Status
     - Failed rules
   * - plan_check.txt
     - pass
     - 0
   * - clock_report.txt
     - pass
     - 0
   * - eco_slots.txt
     - pass
     - 0
   * - utilization.txt
     - fail
     - 1
