Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit ea8864d.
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
     - open
     - 3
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
     - 67470
   * - cell_area_um2
     - 969780.4704
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 57.929093367975334
   * - setup_slack_ns
     - 0.029012
   * - hold_slack_ns
     - 0.032796
   * - clock_latency_ns
     - 2.450629570381999
   * - clock_skew_ns
     - 0.4419240000000002
   * - port_skew_ns
     - 0.1516645703819992
   * - clock_slew_ps
     - 140.905
   * - wire_length_um
     - 3548166.945
   * - vias
     - 450993
   * - router_violations
     - 0
   * - power_mw
     - 91.3429522110045
   * - ir_drop_pct
     - 0.14391666666666952
   * - ir_drop_mv
     - 1.727000000000034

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
