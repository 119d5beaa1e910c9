Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit 8c18d27.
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
     - fail
     - 1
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
     - fail
     - 1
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
     - 13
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
     - 70135
   * - cell_area_um2
     - 953042.6304
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 57.43800796542903
   * - setup_slack_ns
     - -9.77103
   * - hold_slack_ns
     - -0.512152
   * - clock_latency_ns
     - 1.7159598870013362
   * - clock_skew_ns
     - 1.1172780000000002
   * - port_skew_ns
     - 0.48053211299866394
   * - clock_slew_ps
     - 775.7570000000001
   * - wire_length_um
     - 4265089.12
   * - vias
     - 479458
   * - router_violations
     - 0
   * - power_mw
     - 93.44135456532851
   * - ir_drop_pct
     - 0.5108333333333334
   * - ir_drop_mv
     - 6.13

.. list-table::
   :header-rows: 1

   * - Own check
     - Status
     - Failed rules
   * - plan_check.txt
     - pass
     - 0
   * - clock_report.txt
     - fail
     - 1
   * - eco_slots.txt
     - pass
     - 0
   * - utilization.txt
     - pass
     - 0
