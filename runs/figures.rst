Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit 18b773e.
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
     - 7
   * - clocks
     - open
     - 2
   * - electrical
     - open
     - 10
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
     - 68362
   * - cell_area_um2
     - 965101.1328
   * - core_width_um
     - 2259.84
   * - core_height_um
     - 1508.22
   * - core_area_um2
     - 3408335.8848
   * - utilisation_pct
     - 57.79180239202228
   * - setup_slack_ns
     - -2.784652
   * - hold_slack_ns
     - -0.08054
   * - clock_latency_ns
     - 2.6257093441355184
   * - clock_skew_ns
     - 0.8097340000000002
   * - port_skew_ns
     - 0.3697496558644815
   * - clock_slew_ps
     - 249.664
   * - wire_length_um
     - 3800222.77
   * - vias
     - 454265
   * - router_violations
     - 0
   * - power_mw
     - 94.77705631984169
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
     - pass
     - 0
   * - eco_slots.txt
     - fail
     - 1
   * - utilization.txt
     - pass
     - 0
