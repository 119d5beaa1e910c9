First full pass and sign-off
============================

Commit 8c18d27. The trial netlist of run place-03 went through scan
stitching, clock trees, global and detailed routing to GDS, and then through
one whole run of `signoff run signoff/rumilly_eq.toml` in both modes at the
slow, typical and fast corners. The RTL is unchanged from the trial netlist.
The aim was to learn every class of miss, and the pass is dirty on purpose:
where a repair made things worse we took it out and let the miss show.

Scan and placement
------------------

The eight chains are stitched by location after global placement, seven of
749 or 745 flops on clk_core and one of 123 on pclk. The first reset
simulation of the stitched netlist found five scan_out bits unknown after
reset, because those chains end on datapath flops without reset. Each
scan_out is now the chain's end gated by scan_mode, and the reset simulation
passes. The flow's own SDC leaves scan_en and scan_mode free, and its first
version timed them against the functional period through a buffer tree of
5,400 loads (WNS -7.90 ns at placement, then -0.24 ns once the cross-domain
paths were cut). They are now bounded at the shift period, and placement ends
at WNS -0.09 ns.

Clock trees
-----------

The tree settings are in runs/cts-01. The register trees of clk_core reach
5,239 registers between 1.87 and 3.01 ns at the slow corner (mean 2.23 ns).
The SRAM clock pins hang on the trunk's end through repeaters and arrive at
1.58 ns on average, 0.65 ns ahead of the registers, against the plan's 1 ns.
Every clock driver has at most eight loads, and every leaf six, so the ECO
areas have 186 (north) and 62 (south) free leaf slots. After setup and hold
repair on placement parasitics the tree stage ends at WNS -0.36 ns and hold
+0.05 ns.

Global route
------------

With Metal2 and Metal3 at the usual 0.65 and 0.5 of their tracks, the first
route needed 14 extra iterations to clear overflow at the west end of the
north channel, and the reroute after repair failed there (GRT-0232). At 0.5
and 0.4 it ends with no overflow after eight to ten extra iterations, at
25% of the derated resources.

Setup reads 1.2 ns worse on routed parasitics than after the tree. Timing
repair at this stage did more harm than good, and we took it out:

.. list-table::
   :header-rows: 1

   * - Step at global route
     - WNS (ns)
     - Hold WNS (ns)
   * - after routing
     - -1.55
     - -0.40
   * - sizing repair (10 minutes)
     - -1.31
     - -0.40
   * - hold repair
     - -7.31
     - -0.38
   * - antenna repair
     - -15.32
     - -1.23
   * - repair_design with a 400 um wire limit
     - not finished in 25 minutes
     -

The pass that went on to detailed routing has electrical repair and antenna
repair only. Its worst paths at global route are the FIR's reduction tree
(-1.55 ns, a single xnor2_1 driving 0.1 pF), the solver's divider
(-0.77 ns), APB configuration writes behind seven hold cells (-0.80 ns), and
after antenna repair the readback multiplexer into held_read_value, where an
inv_1 and a nand3_1 drive 0.42 and 0.37 pF (-4.55 ns). Diodes and jumpers on
those nets moved their routes, and nothing repaired them afterwards.

::

   u_apb_regs.read_select[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)  0.48  2.43 ^
   _193287_/Y (sg13g2_inv_1)         cap 0.42  slew 2.67   2.03   5.23 ^
   _200064_/Y (sg13g2_nand3_1)       cap 0.37  slew 4.98   3.67  11.53 v
   u_apb_regs.held_read_value[6]$_DFFE_PP_/D                      13.14 v
   -4.55 slack (VIOLATED)

Detailed route and GDS
----------------------

Fill went in before routing, without decap cells. The first detailed route
went from 23,654 violations after the first pass to 2 markers in 64
iterations, in about 30 minutes on 8 threads. check_antennas then found 23
nets over their ratio; three rounds of repair and rerouting brought that to 5
and then 1, a clock leaf net at a ratio of 259 (limit 200) that remains.
The routed design has 4.27 m of signal wire and 479,458 vias. The first GDS
lacked the SRAM layouts, because ORFS's merge took only the cell library when
the SRAMs were given as ADDITIONAL_GDS; the flow now names all five files in
GDS_FILES.

::

   [INFO DRT-0199]   Number of violations = 23654.
   [INFO DRT-0199]   Number of violations = 8075.
   [INFO DRT-0199]   Number of violations = 613.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 23 net violations.
   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0002] Found 1 net violations.

Sign-off
--------

`make signoff NUM_CORES=12` ran every check in about 26 minutes, most of it
the DRC deck. The run ended in SIGNOFF FAIL with 23 checks passed: lock,
design, bench, coverage, gatesim, size, equiv, rtl, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Mutants stayed open on its pending row.

::

   FAIL  structure    5 of 6 items passed, 41 s
   FAIL  antenna      0 of 1 items passed, 65 s
   FAIL  electrical   6 of 19 items passed, 129 s
   FAIL  slack        30 of 39 items passed, 132 s
   FAIL  clocks       14 of 16 items passed, 220 s
   PASS  gatesim      22 of 22 items passed, 383 s
   PASS  power        4 of 4 items passed, 433 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  lvs          13 of 13 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1537 s
   SIGNOFF FAIL rumilly_eq (not signed off): 23 passed; failed: structure,
     antenna, slack, clocks, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - Figure
   * - timing
     - setup, func, slow
     - -9.77 ns, 703 of 11,381 endpoints, readback multiplexer first
   * - timing
     - setup, func, typical
     - -2.34 ns, 27 endpoints
   * - timing
     - hold, both modes, every corner
     - -0.51 ns (slow, SRAM data inputs), -0.33 ns (typical and fast, scan
       paths into SCD)
   * - timing
     - recovery, func, slow
     - -1.99 ns, 161 endpoints on the core reset tree
   * - electrical
     - slew and capacitance, every corner
     - up to 9.95 ns slew, up to 638 fF on SRAM read outputs (limit 64 fF)
   * - electrical
     - port buffers
     - 57 input ports meet logic directly
   * - clock tree
     - clock-pin slew at typical
     - 776 ps on 67 pins (limit 150 ps)
   * - layout
     - antenna
     - one clock leaf net at a ratio of 259 (limit 200)
   * - structure
     - unread inputs
     - pprot[2:0], now listed under [[allow]]; structure passes with
       ``--only structure``

Setup in shift mode is met at every corner (+18.2 ns at slow), and setup at
the fast corner in func mode (+1.34 ns). Power on the workload is 93.4 mW at
the typical corner, 26.7 mW of it in the clock network and 8.8 mW in the
SRAMs. Static drop, fed at the 32 TopMetal1 pin shapes of each rail, is
0.42% on VDD and 0.51% on VSS against 3%. Clock latency at the registers is
1.72 ns with a spread of 1.12 ns, and port registers sit within 0.48 ns of
the mean.

The own checks on the final layout, with the sign-off's slow-corner
parasitics: the reset simulation knows every output after reset (972
checks), the scan simulation shifts every chain its length, the plan check
passes all 16 rules, the ECO leaf report passes with 186 and 62 free slots,
and utilization passes at 41.3% of the free area. The clock report fails
one rule: on extracted parasitics the SRAM clock pins lead the registers'
mean by only 0.40 ns (registers 1.72 ns, SRAMs 1.32 ns), against 0.65 ns on
placement parasitics and about 1 ns planned.

What failed or went unchecked
-----------------------------

Every miss above stands in signoff/pending. The fixes that the report asks
for are all in the flow, not the RTL: buffering of long nets after antenna
repair and before detailed routing, a buffer at each SRAM read output ahead
of its diodes, buffer_ports on the inputs, timing and hold repair on the
routed database as a scripted ECO, and a tree with less spread. None was
tried in this pass.

The utilization report gives 0.0% for both ECO areas on the final database,
against 32.5% and 18.6% after the tree; we have not looked into why, so
that rule's pass on the final database means nothing. The clock report
reads one set of parasitics (the slow corner's) for both corners. The
netlist simulations are zero-delay apart from 100 ps on register outputs, so
they say nothing of timing. The strict antenna deck of the kit's notes was
not run on the GDS, so antennas at the SRAM pins are covered only by the
diodes placed beside them. The workload's power leaves glitches out.
