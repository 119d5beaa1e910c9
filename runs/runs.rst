Runs
====

One row for each layout run that decided something; the mutant runs are in
:doc:`mutants-01`. Slack is at the slow corner
(setup) and the fast corner (hold) with scan flops, clock gates, 5% derates
and the limits' uncertainty, on ideal clocks before the tree is built, for
the placement runs. For signoff-01 they are the sign-off's worst setup and
hold over every corner on extracted parasitics. Area is standard-cell area
without fill, over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`place-01-taps16`
     - 45981a6
     - global placement
     - -0.24
     - -0.62
     - -0.72 (not repaired)
     - not run
     - not run
     - 73,411
     - 1,000,357
   * - :doc:`place-02-taps12`
     - 8307b6e
     - global placement
     - -0.10
     - -0.25
     - -0.70 (not repaired)
     - not run
     - not run
     - 63,541
     - 874,978
   * - :doc:`place-03-retimed`
     - 19f991b
     - global placement
     - -0.05
     - -0.06
     - -0.71 (not repaired)
     - not run
     - not run
     - 62,987
     - 867,430
   * - :doc:`signoff-01`
     - 8c18d27
     - routed, GDS, whole sign-off
     - -9.77 (extracted)
     - -1,002 over 703 endpoints
     - -0.51 (extracted)
     - none
     - clean
     - 70,135
     - 953,043
