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
     - open
     - 1
   * - clocks
     - open
     - 2
   * - electrical
     - open
     - 14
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
     - 68859
   * - cell_area_um2
     - 983314.08
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 58.32616719102063
   * - setup_slack_ns
     - -1.244695
   * - hold_slack_ns
     - 0.004368
   * - clock_latency_ns
     - 2.5402606026894867
   * - clock_skew_ns
     - 1.0705879999999999
   * - port_skew_ns
     - 0.18897460268948674
   * - clock_slew_ps
     - 261.905
   * - wire_length_um
     - 3675568.02
   * - vias
     - 454761
   * - router_violations
     - 0
   * - power_mw
     - 92.86214891231037
   * - ir_drop_pct
     - 0.15441666666665688
   * - ir_drop_mv
     - 1.8529999999998825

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
     - fail
     - 1
