Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit e0e7291.
Verdict: FAIL.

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
     - fail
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
     - fail
     - 9
   * - clocks
     - fail
     - 2
   * - electrical
     - fail
     - 17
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
     - 68527
   * - cell_area_um2
     - 967006.2528
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 57.847698291499086
   * - setup_slack_ns
     - -3.349571
   * - hold_slack_ns
     - -0.489092
   * - clock_latency_ns
     - 2.6283953287318242
   * - clock_skew_ns
     - 0.8138999999999998
   * - port_skew_ns
     - 0.36804067126817586
   * - clock_slew_ps
     - 249.661
   * - wire_length_um
     - 3842533.6
   * - vias
     - 456945
   * - router_violations
     - 0
   * - power_mw
     - 94.88607227767847
   * - ir_drop_pct
     - 0.4039166666666705
   * - ir_drop_mv
     - 4.847000000000046

.. list-table::
   :header-rows: 1

   * - Own check
     - Status
     - Failed rules
   * - plan_check.txt
     - missing
     - 0
   * - clock_report.txt
     - missing
     - 0
   * - eco_slots.txt
     - missing
     - 0
   * - utilization.txt
     - missing
     - 0
