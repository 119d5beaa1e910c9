Runs
====

One row for each layout run that decided something; the mutant runs are in
:doc:`mutants-01`, :doc:`mutants-02` and :doc:`mutants-03`, the own checks' faults in
:doc:`checks-02` and :doc:`checks-03`, the clock tree in :doc:`cts-02`, the antenna repair in
:doc:`grt-01` and the ECO in :doc:`eco-01`. Slack is at the slow corner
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
   * - :doc:`place-04-abc` (delay script)
     - 9372e4a
     - placement
     - -0.67
     - -84.38
     - -0.60 (not repaired)
     - not run
     - not run
     - 75,564
     - 1,059,394
   * - :doc:`place-04-abc` (required time)
     - 26100ac
     - placement
     - -0.39
     - -2.74
     - -0.66 (not repaired)
     - not run
     - not run
     - 64,094
     - 884,456
   * - :doc:`grt-01` (area script, RTL before 8deea4e)
     - 26100ac
     - global route
     - -0.71 (global route, before antenna repair)
     - not read
     - +0.05
     - none
     - not run
     - 64,195 (placed)
     - 887,401 (placed)
   * - :doc:`route-02`
     - 8deea4e
     - routed, GDS
     - -1.48 (global route), -2.79 (extracted)
     - -21.7, -41.2
     - +0.05, -0.08 (extracted)
     - none
     - 0 (router)
     - 68,362
     - 965,101
   * - :doc:`signoff-02`
     - 18b773e
     - whole sign-off, revision A
     - -2.78 (extracted)
     - -41.2 over 86 endpoints
     - -0.08 (extracted)
     - none
     - clean
     - 68,362
     - 965,101
   * - :doc:`eco-01`
     - 18b773e
     - revision B, routed
     - -3.35 (extracted)
     - -159.5
     - -0.49 (extracted)
     - not read
     - 0 (router)
     - 68,519
     - not read

   * - :doc:`grt-02` (grt-02a)
     - 97a4b45
     - global route
     - -0.77 (global route)
     - -6.01
     - +0.03
     - none
     - not run
     - 67,863
     - not read
   * - :doc:`grt-02` (grt-02b)
     - 868743a
     - global route
     - -0.29 (global route)
     - -2.14
     - +0.02
     - none
     - not run
     - 68,121
     - not read
   * - :doc:`grt-02` (grt-02c)
     - 40a6036
     - global route
     - -0.149 (global route)
     - -0.43
     - +0.05
     - none
     - not run
     - 68,598
     - not read
   * - :doc:`grt-02` (grt-02d)
     - 9d645a4
     - global route
     - -0.41 (global route)
     - -3.29
     - -0.08
     - none
     - not run
     - 68,592
     - not read
   * - :doc:`signoff-03`
     - 089abca
     - whole sign-off, revision A (release)
     - -0.27 (extracted)
     - -0.39 over 4 endpoints
     - +0.023 (extracted)
     - none
     - clean
     - 68,637
     - 980,685
   * - :doc:`eco-02`
     - 089abca
     - revision B, routed (release)
     - -1.24 (extracted)
     - -1.71 over 6 endpoints
     - +0.004 (extracted)
     - not read
     - clean
     - 68,859
     - 983,314
   * - :doc:`grt-03`
     - 651ea5b, 55da4b4 (scratch copy)
     - global route, then the routed repair
     - +0.050 (global route), +0.028 (routed repair)
     - 0.00
     - +0.049 (global route), +0.023 (routed repair)
     - none
     - not read
     - not read
     - not read
   * - :doc:`signoff-04`
     - 3bbeb90
     - whole sign-off, revision A (release)
     - +0.028 (extracted)
     - 0.00
     - +0.028 (extracted)
     - none
     - clean
     - 67,204
     - 966,193
   * - :doc:`eco-03`
     - 3bbeb90
     - revision B, routed (release)
     - +0.029 (extracted)
     - 0.00
     - +0.033 (extracted)
     - not read
     - see signoff-04
     - 67,470
     - 969,780
   * - :doc:`signoff-05`
     - 99af2b2 (cd21d03 for the own checks)
     - whole sign-off, revision A (release 1.2)
     - +0.045 (extracted)
     - 0.00
     - +0.024 (extracted)
     - none
     - clean
     - 64,632
     - 951,647
   * - :doc:`signoff-05`
     - 99af2b2 (cd21d03 for the own checks)
     - revision B, routed (release 1.2)
     - +0.045 (extracted)
     - 0.00
     - +0.025 (extracted)
     - not read
     - clean
     - 64,898
     - 955,209
   * - :doc:`spares-01`
     - devA, before c6f9a83
     - revision A, routed, scratch build
     - +0.031 (extracted)
     - 0.00
     - +0.025 (extracted)
     - none
     - not run
     - not read
     - not read
   * - :doc:`signoff-06`
     - c6f9a83 to c471c89
     - revision A, routed, whole sign-off
     - +0.018 (extracted)
     - 0.00
     - +0.019 (extracted)
     - none
     - clean
     - 66,287
     - 978,451
   * - :doc:`signoff-06`
     - c6f9a83 to c471c89
     - revision B, routed (runs/eco-04)
     - -0.256 (extracted)
     - -0.64 (ECO stage)
     - +0.019 (extracted)
     - not read
     - clean
     - 66,555
     - 982,031
   * - :doc:`signoff-06`
     - c6f9a83 to c471c89
     - revision C, metal only (runs/metal-01)
     - -0.736 (extracted)
     - -1.38 (ECO stage)
     - +0.019 (ECO stage)
     - not read
     - clean
     - 66,555
     - 982,031
   * - :doc:`signoff-08`
     - 2ab0892 to 5419908
     - revision A, routed, whole sign-off
     - +0.026 (extracted)
     - 0.00
     - +0.023 (extracted)
     - none
     - clean
     - 66,399
     - 985,208
   * - :doc:`signoff-08`
     - 2ab0892 to e572b75
     - revision B, routed, whole sign-off
     - -0.009 (extracted)
     - -0.01 (ECO stage)
     - +0.016 (extracted)
     - not read
     - clean
     - 66,658
     - 988,730
   * - :doc:`signoff-08`
     - 121576b to df48798
     - revision C, metal stage, three runs
     - -0.009 (ECO stage)
     - -0.01 (ECO stage)
     - +0.016 (ECO stage)
     - not read
     - 2 antenna nets
     - not built
     - not built
   * - :doc:`signoff-09`
     - 3de8b70
     - revision A, routed, whole sign-off
     - +0.032 (extracted)
     - 0.00
     - +0.035 (extracted)
     - none
     - clean
     - 66,951
     - 994,197
   * - :doc:`signoff-09`
     - 3de8b70, judged at ca4306d
     - revision B, routed, whole sign-off
     - -0.067 (extracted)
     - -0.22 (ECO stage)
     - +0.035 (extracted)
     - not read
     - clean
     - 67,211
     - 997,726
   * - :doc:`signoff-09`
     - 85ea5da, judged at ca4306d
     - revision C, metal only, whole sign-off
     - -0.067 (extracted)
     - -0.22 (ECO stage)
     - +0.035 (extracted)
     - not read
     - clean
     - 67,211
     - 997,726
   * - :doc:`signoff-10`
     - 438f289
     - revision A, routed, whole sign-off, from an empty build
     - +0.032 (extracted)
     - 0.00
     - +0.035 (extracted)
     - none
     - clean
     - 66,951
     - 994,197
   * - :doc:`signoff-10`
     - 76d1233
     - revision B, routed, whole sign-off
     - +0.032 (extracted)
     - 0.00 (ECO stage)
     - +0.035 (extracted)
     - not read
     - clean
     - 67,228
     - 997,849
   * - :doc:`signoff-10`
     - 76d1233
     - revision C, metal only, whole sign-off
     - +0.031 (extracted)
     - 0.00 (ECO stage)
     - +0.035 (extracted)
     - not read
     - clean
     - 67,228
     - 997,849
