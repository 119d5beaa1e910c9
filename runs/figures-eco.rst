Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit 2c3dd15.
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
     - fail
     - 2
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
     - 66564
   * - cell_area_um2
     - 982183.7088
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 58.29300229066438
   * - setup_slack_ns
     - 0.038798
   * - hold_slack_ns
     - -0.043689
   * - clock_latency_ns
     - 2.4439735461364034
   * - clock_skew_ns
     - 0.6282330000000003
   * - port_skew_ns
     - 0.16750854613640342
   * - clock_slew_ps
     - 131.48000000000002
   * - wire_length_um
     - 3561240.47
   * - vias
     - 452747
   * - router_violations
     - 0
   * - power_mw
     - 94.00517028683214
   * - ir_drop_pct
     - 0.14933333333333465
   * - ir_drop_mv
     - 1.7920000000000158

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
     - fail
     - 1
   * - utilization.txt
     - pass
     - 0
   * - antenna_strict.txt
     - pass
     - 0
