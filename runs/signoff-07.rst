Sign-off of release 1.3, second pass
====================================

How it was built
----------------

All three revisions were built in one clean checkout beside the lock, flow
variant ``base``, eight threads, with ``build/`` a link to an empty folder,
by ``make signoff``. The make ran three times in that checkout:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - How it ended
   * - aa9562f
     - nothing: make stopped at once, since the flat netlist that revision
       B compares had no rule to reach synthesis's netlist
     - fixed in ffa5ef8
   * - ffa5ef8
     - revision A to GDS and its sign-off, revision B's unchanged ECO,
       revision C's stage
     - revision C's stage stopped (no scan-enable net with two free
       slots), and the make was stopped during revision B's sign-off
   * - 2c3dd15
     - revision A up to date by its checksums and judged again, revisions
       B and C built again with the changes of runs/eco-05 and
       runs/metal-02, all three judged with the own checks
     - the run of record below

No commit reached the checkout during the last make. Between the second
and third makes it took the B and C changes (06fb7ec, ded3708), the slot
report's listing of a used island (2c3dd15) and the supply check's rail
fault (de6e17c).

Revision A
----------

The clock stage now splits full leaves beside the spare flops until none
is left (179 in two rounds), which closed the slot rule that failed in
runs/signoff-06. Global route met its gate and the routed repair closed
timing in two rounds::

   Clock leaves split beside spare flops: 179 in 2 rounds
   setup -0.042 ns (at least -0.145), hold 0.033 ns (at least 0), overflow 0
   Routed repair round0: setup -0.854 ns, TNS -4.75 ns, hold -0.027 ns, 5 slew and 10 capacitance violations, 0 antenna nets
   Routed repair round1: setup 0.038 ns, TNS 0.00 ns, hold 0.029 ns, 3 slew and 2 capacitance violations, 0 antenna nets
   Routed repair round2: setup 0.038 ns, TNS 0.00 ns, hold 0.029 ns, 0 slew and 0 capacitance violations, 0 antenna nets

The sign-off command passes every check but the mutants, with the lock
compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN rumilly_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Both makes judged revision A with the same verdict. The own checks pass,
the slot rule among them::

   PASS spare_slots                the clock, scan-enable and core reset nets nearest every free spare flop at most 7 loads

   PASS antenna_strict             0 items over a ratio of 220 or outside the ratio rules, 12 between 200 and 220
   PASS reset: 972 output checks, every output known
   PASS scan: every chain shifts its length

The strict antenna check finds one logic gate at 200.4 on every layer from
Metal2 up, under the allowance of 220. Both positions, (90.40, 786.72) and
(89.78, 788.80) um, lie in _173591_ (sg13g2_a22oi_1) of the FIR's first
multiplier, whose inputs include u_fir.gen_multiplier[0].tap_i[2]. That is
the same kind of net as the 200.5 item of runs/checks-03. We did not find
out which of its pins the two positions belong to. Signoff-06 had no item
over 200.

Revision B
----------

The ECO with the changes of runs/eco-05 met setup and left one hold miss
on its own extraction::

   ECO: isolation buffers: 8
   ECO: after routing: setup -0.286 ns, TNS -0.30 ns, hold -0.358 ns
   ECO: repair_timing -hold failed: RSZ-3009
   ECO: hold delay cells: 65
   ECO: after: setup 0.039 ns, TNS 0.00 ns, hold -0.047 ns
   ECO: cells added 396, removed 120, resized 0, moved 0 (added or moved 396)

The sign-off command agrees::

   PASS  frozen       5 of 5 items passed
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.043689 ns (at least 0), pstrb[1] to u_apb_regs.held_clear$_DFFE_PP_/D; 1 of 12363 endpoints miss, by 0.04369 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.043689 ns (at least 0), pstrb[1] to u_apb_regs.held_clear$_DFFE_PP_/D; 1 of 12363 endpoints miss, by 0.04369 ns in all

   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL rumilly_eq_eco (not signed off): 28 passed; failed: slack; open: mutants; not applicable: rebuilt, levels, faults, record

The command counts 390 cells added or moved, within the 400 allowed.

The APB write path's setup miss of runs/eco-04 is gone. The hold miss
comes from the ECO's delay cells, which are judged on placement
parasitics: held_clear got one cell, which read as enough there and fell
0.1 ns short after routing. Commit ef0e729, after this run, repeats the
delay-cell step on the extracted parasitics (runs/eco-05).

The slot report fails on revision B, as in runs/signoff-06::

   FAIL spare_slots                over 7 loads: spare_33_flop_0 scan_enable fanout_scan_en_0_45_net (8), spare_33_flop_1 scan_enable fanout_scan_en_0_45_net (8), spare_52_flop_1 scan_enable fanout_scan_en_0_330_net (8), spare_52_flop_1 reset fanout__053141__0_155_net (8)

Its other own checks pass: the reset and scan simulations, and the strict
antenna check with the same 200.4 gate as revision A (12 items under 220).
Revision A leaves a free slot on the scan-enable and reset trees only
beside the spare flops, since every other group of those trees has eight
loads. Revision B's six new flops take the nearest slot, and three of them
find one that a spare flop keeps. The ECO uses no spare cell, but these
islands lose the slot that a later metal change would need.

Revision C
----------

The metal stage of runs/metal-02 used island 0 and one spare buffer, and
left revision B's timing as it was::

   ECO: after: setup 0.038 ns, TNS 0.00 ns, hold -0.047 ns
   ECO: antenna nets 0, router DRC violations 0

The sign-off command holds every cell and the TopMetal1 wires, proves
equivalence with the twice-patched RTL's synthesis, and fails only on
revision B's hold path::

   PASS  frozen       6 of 6 items passed
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.043689 ns (at least 0), pstrb[1] to u_apb_regs.held_clear$_DFFE_PP_/D; 1 of 12365 endpoints miss, by 0.04369 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL rumilly_eq_metal (not signed off): 28 passed; failed: slack; open: mutants; not applicable: rebuilt, levels, faults, record

The own reset and scan simulations pass, and chain 5 shifts 821 flops with
the discard flop where revision B's has 820. The slot report lists the
island's other flop apart with the next nets that have a slot, and fails
only on revision B's four nets::

   INFO spare spare_00_flop_1  scan_enable slot taken by its island's other flop, next fanout_scan_en_0_345_net 7.6 um
   INFO spare spare_00_flop_1  reset       slot taken by its island's other flop, next fanout__053141__0_162_net 8.5 um
   FAIL spare_slots                over 7 loads: spare_33_flop_0 scan_enable fanout_scan_en_0_45_net (8), ...
   PASS scan: every chain shifts its length
   PASS antenna_strict             0 items over a ratio of 220 or outside the ratio rules, 12 between 200 and 220

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Revision C
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF FAIL (slack)
     - SIGNOFF FAIL (slack)
   * - setup, slow corner
     - +0.038 ns
     - +0.039 ns
     - +0.038 ns
   * - hold, fast corner
     - +0.029 ns
     - -0.044 ns
     - -0.044 ns
   * - placed cells
     - 66,288
     - 66,564
     - 66,564
   * - cells added or moved (command's count)
     - 
     - 390
     - 0
   * - power on the workload
     - 93.9 mW
     - 94.0 mW
     - 94.0 mW
   * - static IR drop
     - 0.15%
     - 0.15%
     - 0.15%
   * - clock-pin slew at typical
     - 131 ps
     - 131 ps
     - 131 ps
   * - mutants
     - 24 of 30
     - 24 of 30
     - 24 of 30
   * - own checks
     - pass
     - slot rule fails on four nets
     - slot rule fails on revision B's four nets

What failed or went unchecked
-----------------------------

Revisions B and C fail the sign-off on one hold path by 0.044 ns, so
release 1.3 is not reached in this run. Revision B's slot report fails on
four nets beside two islands, and revision C's on the same four. The fix
for the hold miss (ef0e729) was replayed on this run's revision B, and run
in a whole ECO in a scratch checkout, where it met hold but missed setup by
0.050 ns on the APB write path (runs/eco-05); neither is in this run's
figures. `make handoff` was not run on this run's
layouts; the hand-off views of runs/signoff-06 came from the earlier
layouts.
