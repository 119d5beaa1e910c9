Sign-off of the three revisions on the 98-island layout
=======================================================

How it was built
----------------

Revision A was laid out again with the spare islands of 92163c4 (98
islands, 40 um of margin on their reach), in the working checkout, flow
variant ``base``, eight threads. Synthesis, placement and the clock tree
came from the stages built at 92163c4, whose inputs have not changed since;
the plan check passed on that placement. Revisions B and C were then made
on the new revision A. The makes:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - How it ended
   * - 8594966
     - ``make gds``, from global route
     - global route met its gate; the routed repair's first round made
       setup worse (-0.459 to -0.510 ns), so the stage kept the routed
       database; stopped by hand
   * - 8594966, with repair_design limited to misses besides the macro
       inputs
     - ``make gds``, from the routed repair
     - round 1 at -0.029 ns, round 2 at -0.060 ns, kept round 1; stopped
       by hand
   * - 3de8b70
     - ``make gds``, from the routed repair
     - revision A, see below
   * - 3de8b70
     - ``make -j3 signoff-A metal-gds``
     - revision A judged (see below), revision B's ECO built; revision C's
       metal stage stopped (see Revision C)
   * - 85ea5da
     - ``make metal-gds``
     - revision C built
   * - ca4306d
     - ``make -j2 signoff-B signoff-C``, then ``make handoff-A``,
       ``make handoff-B`` and ``make handoff-C`` (handoff-A ran at 3de8b70)
     - revisions B and C judged, hand-off views built

Against run signoff-08:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08
     - signoff-09
   * - revision A verdict
     - FAIL (one SRAM address slew), mutants open
     - OPEN, mutants only
   * - revision A setup, hold
     - +0.026 ns, +0.023 ns
     - +0.032 ns, +0.035 ns
   * - spare islands at placement
     - 70, three squares out of reach
     - 98, all reached
   * - revision B setup
     - -0.009 ns, saturation flag
     - -0.067 ns, APB write decode
   * - revision B electrical
     - five reset pins and one buffer over
     - met
   * - revision B cells added or moved (command)
     - 374
     - 375
   * - revision C
     - not built, two antenna nets
     - FAIL on revision B's setup path alone
   * - hand-off views
     - not built
     - built and checked for A, B and C

Revision A
----------

Global route met its gate with room, and the detailed route ended clean::

   Clock leaves split beside spare flops: 220 in 1 rounds
   setup 0.031 ns (at least -0.145), hold 0.003 ns (at least 0), overflow 0

The routed repair needed two changes before it closed. In its first form
each round ran repair_design with 25% margins. That splits every net over
the fanout limit of 8, and after routing the antenna diodes push many nets
there (``place13301`` drives four a22oi, four buffers and three
sg13g2_antennanp). The parasitics of a net that the repair creates are not
estimated on the routed database (``EST-0027 no estimated parasitics``), so
the split put a one-drive buffer on 150 fF in a FIR path from
``sample_q[3]``. The round's own figure was +0.038 ns, and the extraction
read -0.510 ns::

   Routed repair round0: setup -0.459 ns, TNS -4.17 ns, hold -0.019 ns, 2 slew and 0 capacitance violations, 1 antenna nets
   Routed repair round1: setup -0.510 ns, TNS -18.56 ns, hold 0.029 ns, 2 slew and 0 capacitance violations, 1 antenna nets
   Routed repair round 1 did not improve, keeping 5_2_route.odb

A probe on the same database with placement estimates for the new nets gave
the same picture (repair_design took setup from -0.459 to -0.508 ns), so
the estimator was not the only cause. repair_design now runs in the first
round only, and only when the extraction shows misses besides the macro
inputs. Later rounds give each net over a limit an eight-drive buffer beside
its driver.

Sizing and pin swaps then left two butterfly endpoints at -0.03 ns behind
an a22oi_1 and an xnor2_1 of 0.67 ns each, on 50 and 30 fF. The kit has
these cells in one size only. On each path that the extraction shows
failing, the slowest stage of a size-1 driver over 0.4 ns now hands its
loads to a buf_4 beside it, after the round's timing repair. The two
macro address pins over their slew limit get a buf_2 just outside the
macro. The stage as run::

   Routed repair round0: setup -0.459 ns, TNS -4.17 ns, hold -0.019 ns, 2 slew and 0 capacitance violations, 1 antenna nets
   weak driver _142141_/Y (sg13g2_nand2_1), 1.519 ns
   Routed repair round 1: buffer for u_cap_ram0.u_macro/B_ADDR[1]
   Routed repair round 1: buffer for u_cap_ram0.u_macro/A_ADDR[1]
   Routed repair round1: setup -0.028 ns, TNS -0.04 ns, hold 0.035 ns, 0 slew and 1 capacitance violations, 0 antenna nets
   weak driver _129760_/Y (sg13g2_xnor2_1), 0.668 ns
   overloaded net net15652 at place15652/X
   Routed repair round2: setup 0.032 ns, TNS 0.00 ns, hold 0.035 ns, 0 slew and 0 capacitance violations, 0 antenna nets

(five weak drivers in round 1, one shown).

The sign-off command leaves only the mutants open on revision A::

   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        39 of 39 items passed, 264 s
   PASS  drc          3 of 3 items passed, 2106 s
   OPEN  mutants      1 of 2 items passed, 1779 s
   SIGNOFF OPEN rumilly_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.032 ns at the slow corner, on the butterfly's operand select
path into ``u_butterfly.v_re_sum_1[16]``, and hold +0.035 ns at the fast
corner. The SRAM address pins meet their slew limit, the worst being
u_cap_ram1 A_ADDR[7] at 0.575 ns against 0.595 ns. The plan check passes
with 98 islands, and no square of logic lies over 150 um from an island.

The own checks pass: the clock report (the SRAM clock pins 1.103 ns ahead of
the registers at the slow corner), the slot report (196 free spare flops in
98 islands), the utilization rules, the reset simulation, the scan-shift
simulation with chains of 829 (0 to 5), 825 and 123 flops, and the strict
antenna deck, with 32 items between 200 and 200.5 and none over 220.

Revision B
----------

The ECO's patch now gives each new flop the reset net whose nearest pin is
closest and that keeps a slot, and the flag's late gates stay beside each
lane's bit 31::

   before: setup 0.032 ns, TNS 0.00 ns, hold 0.035 ns, write data setup 1.907 ns, APB outputs setup 0.694 ns
   isolation buffers: 3
   after routing: setup -0.052 ns, TNS -0.05 ns, hold -0.363 ns, write data setup 0.631 ns, APB outputs setup 0.808 ns
   repair_design failed: RSZ-3006
   repair_timing -hold failed: RSZ-3009
   hold delay cells: 5
   after: setup -0.070 ns, TNS -0.22 ns, hold 0.035 ns, write data setup 0.631 ns, APB outputs setup 0.586 ns
   cells added 380, removed 120, resized 0, moved 0 (added or moved 380)
   frozen exceptions: 6 new clock sinks, 120 removed cells

The saturation paths and the reset nets are no longer the limit. The miss
is an APB write path, ``paddr[10]`` to ``u_apb_regs.lambda_value[7]``, at
-0.070 ns. In revision A the worst path of that decode has 0.495 ns. On the
way, the nor2_1 ``_139374_`` drives six loads and 60 fF, two of them the
patch's decode copies, and takes 0.68 ns. The patch puts new loads behind a
buffer only on nets with under 0.5 ns of setup before the patch. This net
was not among the three it isolated, so it had at least 0.5 ns, and its new
loads and their wire cost the path at least 0.57 ns. The ECO's repair may change only the new cells and cannot reach
the held driver.

The same ECO on run signoff-08's revision A had ended at +0.025 ns, so the
change of placement moved the limit from the saturation logic to the APB
decode. The mend is to isolate the new loads of nets under 1 ns, which
covers what was lost here (committed after the run, not run).

``make signoff-B`` first compared the ECO's frozen exceptions with the
committed list of run signoff-08. They differed in the names of revision
A's hold buffers that the patch removes, which the new layout names anew,
so the list of this run was committed (85ea5da) before the level was judged.
The sign-off command then fails revision B on that setup path alone::

   PASS  electrical   19 of 19 items passed, 201 s
   FAIL  slack        38 of 39 items passed, 204 s
           fail setup/func/slow_1p08V_125C: -0.067269 ns (at least 0), paddr[10] to u_apb_regs.lambda_value[7]$_DFFE_PN1P_/D; 7 of 12513 endpoints miss, by 0.2008 ns in all
   PASS  frozen       8 of 8 items passed, 238 s
           note: clock_tree: frozen.except allows 6 changes
           note: placement: frozen.except allows 120 changes

Hold is met (+0.035 ns), and the electrical check passes, with no reset pin
over its slew limit. The ECO adds or moves 375 cells by the command's count
and 380 by its own, within the goal of 400. The own checks pass: the clock
report, the slot report (the new flops left every net beside a free spare
flop at 7 loads or fewer), the utilization rules and the netlist
simulations, the chains shifting 832, 829, 829, 829, 829, 830, 826 and 124
flops. The strict antenna deck passes, with 32 items between 200 and 200.5.

Revision C
----------

The metal stage ran twice. With hops of 150 um between spare buffers it
first stopped where no free spare buffer lay a half hop nearer the
destination::

   Error: metal_eco.tcl, 343 no spare buffer on the way for target_valid_metal

A stretch of up to two hops is now driven directly (85ea5da). The second
run used six spare buffers on the way of four deliveries, took the two spare flops of
island 0 beside the tap loop and put the swap gate in island 84, 56 um from
the swap request register. It left no net over the antenna ratio and no
router violation, and the timing is revision B's::

   island 0, discard flop spare_00_flop_1 at 1075, 818, 6 um from the tap loop
   target_valid_metal: no spare buffer a half hop nearer, 209 um driven directly
   overflow_metal: no spare buffer a half hop nearer, 221 um driven directly
   swap gate in island 84, 56 um from the swap request register
   after: setup -0.070 ns, TNS -0.22 ns, hold 0.035 ns, write data setup 0.631 ns, APB outputs setup 0.586 ns
   antenna nets 0, router DRC violations 0

One delivery, ``discard_swap``, still has a hop of about 400 um, since the
free buffer nearest the aim point lay in the destination's island.

The sign-off command fails revision C on revision B's setup path alone. The
frozen check finds no change in the base layers, and the antenna, DRC, LVS
and equivalence checks pass::

   PASS  antenna      1 of 1 items passed, 119 s
   PASS  frozen       6 of 6 items passed, 229 s
   FAIL  slack        38 of 39 items passed, 323 s
           fail setup/func/slow_1p08V_125C: -0.067494 ns (at least 0), paddr[10] to u_apb_regs.lambda_value[7]$_DFFE_PN1P_/D; 7 of 12517 endpoints miss, by 0.2016 ns in all
   PASS  equiv        6 of 6 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 2074 s
   OPEN  mutants      1 of 2 items passed, 2118 s
   SIGNOFF FAIL rumilly_eq_metal (not signed off): 28 passed; failed: slack; open: mutants; not applicable: rebuilt, levels, faults, record

The own checks pass the clock report, the slot report (194 free spare flops
in 97 islands), the utilization rules and the netlist simulations, with the
two new flops on chain 3 (831). The strict antenna deck passes, with the same 32 items between 200 and 200.5.

Hand-off views
--------------

``make handoff-A``, ``make handoff-B`` and ``make handoff-C`` built the
views of the three layouts, and each revision's check passed with its 14
files.

What was not run or checked
---------------------------

The ECO's isolation limit of 1 ns (c5a675b) came after the run and has not
been run. Before the run, the changed ECO was tried twice on run
signoff-08's revision A in another checkout, to see the reset nets and the
saturation paths: the second try ended at setup +0.025 ns and hold
+0.026 ns, with no slew miss but that revision A's own address pin and the
slot report passing. Those tries are not a result of this run. The run was
a sequence of makes in the working checkout, not one ``make signoff`` from
empty, and its layouts started from the placement and clock tree built at
92163c4.

