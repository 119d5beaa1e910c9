Sign-off figures
================

Written by flow/figures.py from the sign-off report and the own checks of commit a69b251.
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
     - error
     - 0
   * - size
     - pass
     - 0
   * - equiv
     - error
     - 0
   * - rtl
     - error
     - 0
   * - structure
     - error
     - 0
   * - crossings
     - error
     - 0
   * - frozen
     - error
     - 0
   * - placement
     - error
     - 0
   * - macros
     - error
     - 0
   * - grid
     - error
     - 0
   * - routing
     - error
     - 0
   * - antenna
     - error
     - 0
   * - power
     - error
     - 0
   * - ir
     - error
     - 0
   * - drc
     - error
     - 0
   * - lvs
     - error
     - 0
   * - corners
     - error
     - 0
   * - parasitics
     - error
     - 0
   * - slack
     - error
     - 0
   * - clocks
     - error
     - 0
   * - electrical
     - error
     - 0
   * - sdc
     - error
     - 0
   * - constrained
     - error
     - 0
   * - exceptions
     - error
     - 0
   * - rebuilt
     - n/a
     - 0
   * - levels
     - n/a
     - 0
   * - goals
     - error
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

Not in the report: placed_cells, cell_area_um2, core_width_um, core_height_um, core_area_um2, utilisation_pct, setup_slack_ns, hold_slack_ns, clock_latency_ns, clock_skew_ns, port_skew_ns, clock_slew_ps, wire_length_um, vias, router_violations, power_mw, ir_drop_pct, ir_drop_mv.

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
