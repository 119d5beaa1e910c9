Sign-off of the three revisions from an empty build
===================================================

How it was built
----------------

The build folder started empty on a new machine, so every stage of revision A
ran again from synthesis, in flow variant ``base`` with eight threads. One
``make signoff`` was started at 438f289. Two commits landed while it ran.
6eb551e restores two documents and changes no input of a stage. 76d1233
changes the ECO script, which revision A's stages and checks do not read, so
revision A was built and judged on the inputs of 438f289. Revision B's ECO
was started by hand at 76d1233, for the reason below, and revision C's metal
stage followed it in the same make.

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - How it ended
   * - 438f289
     - ``make signoff``, from an empty build
     - revision A built, judged and its own checks run; revision B's ECO
       stopped by hand, so the make ended after revision A's level, with an
       error where the figure script found no report of revision C
   * - 76d1233
     - ``make -j2 signoff-B signoff-C``, holding revision A's final files
       with ``-o``
     - revisions B and C built and judged
   * - 76d1233
     - ``make handoff-A``, ``make handoff-B`` and ``make handoff-C``
     - hand-off views built and checked

Against run signoff-09:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-09
     - signoff-10
   * - revision A verdict, setup, hold
     - OPEN (mutants), +0.032 ns, +0.035 ns
     - the same figures
   * - revision B isolation buffers
     - 3, limit 0.5 ns
     - 20, limit 1 ns
   * - revision B setup, hold
     - -0.067 ns, +0.035 ns
     - +0.032 ns, +0.035 ns
   * - revision B cells added or moved (command, ECO)
     - 375, 380
     - 392, 397
   * - revision B verdict
     - FAIL (setup), mutants open
     - OPEN, mutants only
   * - revision C setup, hold
     - -0.067 ns, +0.035 ns
     - +0.031 ns, +0.035 ns
   * - revision C verdict
     - FAIL (revision B's setup), mutants open
     - OPEN, mutants only
   * - revision C mutants caught
     - 24 of 30
     - 23 of 30

Revision A
----------

Revision A came out the same as in run signoff-09, from synthesis on. Global
route met its gate with the same figures, and the routed repair took the same
steps::

   setup 0.031 ns (at least -0.145), hold 0.003 ns (at least 0), overflow 0
   Routed repair round0: setup -0.459 ns, TNS -4.17 ns, hold -0.019 ns, 2 slew and 0 capacitance violations, 1 antenna nets
   Routed repair round1: setup -0.028 ns, TNS -0.04 ns, hold 0.035 ns, 0 slew and 1 capacitance violations, 0 antenna nets
   Routed repair round2: setup 0.032 ns, TNS 0.00 ns, hold 0.035 ns, 0 slew and 0 capacitance violations, 0 antenna nets

The sign-off report has the same 66,951 placed cells, 994,197 um2 of cells,
setup +0.031565 ns and hold +0.035222 ns as run signoff-09, so the routed
repair's rework in 2cca307 did not change its result. ``make picture-routed``
drew the same PNG, byte for byte, as the one committed from run
signoff-09. The sign-off command leaves only the mutants open::

   PASS  slack        39 of 39 items passed, 415 s
   PASS  drc          3 of 3 items passed, 1691 s
   OPEN  mutants      1 of 2 items passed, 1917 s
   SIGNOFF OPEN rumilly_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The own checks pass, with the same clock figures (the SRAM clock pins
1.103 ns ahead of the registers at the slow corner), 196 free spare flops in
98 islands and chains of 829 (0 to 5), 825 and 123 flops.

Revision B
----------

With the isolation limit at 1 ns (c5a675b), the ECO's first start in this
run put its first isolation buffer on a clock leaf::

   ECO: new loads of clknet_leaf_242_clk_core_regs (setup slack 0.909 ns before the patch): 1 behind eco_isolate_0

The driver of that leaf has under 1 ns of setup slack, and the new flop
``u_accum.clear_delayed`` joins the leaf. A buffer between the leaf and the
flop would be a new cell in revision B's frozen clock tree, which no
exception covers, and a clock path that the tree was not built for. We
stopped the ECO, and 76d1233 keeps clock pins off the isolation buffers as
reset pins already were. The second start isolated the new loads of 20 nets
and closed the APB write path of run signoff-09::

   ECO: before: setup 0.032 ns, TNS 0.00 ns, hold 0.035 ns, write data setup 1.907 ns, APB outputs setup 0.694 ns
   ECO: nets that the patch loads with setup slack under 1.0 ns: 23
   ECO: isolation buffers: 20
   ECO: after routing: setup 0.032 ns, TNS 0.00 ns, hold -0.357 ns, write data setup 0.629 ns, APB outputs setup 1.193 ns
   ECO: hold delay cells: 5
   ECO: after: setup 0.032 ns, TNS 0.00 ns, hold 0.035 ns, write data setup 0.629 ns, APB outputs setup 0.734 ns
   ECO: cells added 397, removed 120, resized 0, moved 0 (added or moved 397)
   ECO: frozen exceptions: 6 new clock sinks, 120 removed cells

The worst setup path after the ECO is revision A's butterfly path again. The
cost is 17 more cells than in run signoff-09, which leaves the ECO 3 cells
under its goal of 400 by its own count. The frozen exceptions are the same
as the committed list of run signoff-09.

The sign-off command leaves only the mutants open on revision B::

   PASS  frozen       8 of 8 items passed, 181 s
           note: clock_tree: frozen.except allows 6 changes
           note: placement: frozen.except allows 120 changes
   PASS  slack        39 of 39 items passed, 242 s
   PASS  drc          3 of 3 items passed, 1793 s
   OPEN  mutants      1 of 2 items passed, 2266 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN rumilly_eq_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Setup is +0.032 ns on revision A's butterfly path, and hold +0.035 ns at the
fast corner on ``u_apb_regs.lambda_value[6]`` to ``prdata[6]``. The command
counts 392 cells added or moved against the goal of 400. The own checks
pass: the clock report, the slot report (196 free spare flops, every net
beside one at 7 loads or fewer), the utilization rules, the reset simulation
and the scan-shift simulation with chains of 832, 829, 829, 829, 829, 830,
826 and 124 flops. The strict antenna deck has 32 items between 200 and 220
and none over.

Revision C
----------

The metal stage took the same spare cells as in run signoff-09 and left no
net over the antenna ratio and no router violation::

   ECO: island 0, discard flop spare_00_flop_1 at 1075, 818, 6 um from the tap loop
   ECO:   target_valid_metal: no spare buffer a half hop nearer, 209 um driven directly
   ECO:   overflow_metal: no spare buffer a half hop nearer, 221 um driven directly
   ECO: swap gate in island 84, 56 um from the swap request register
   ECO:   discard_swap hop 0 at 868, 803, 426 um to go
   ECO: after: setup 0.031 ns, TNS 0.00 ns, hold 0.035 ns, write data setup 0.629 ns, APB outputs setup 0.734 ns
   ECO: antenna nets 0, router DRC violations 0

``discard_swap`` still has a hop of 426 um, since the free buffer nearest
the aim point lies in the destination's island.

The sign-off command leaves only the mutants open on revision C::

   PASS  frozen       6 of 6 items passed, 175 s
   PASS  slack        39 of 39 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 1880 s
   OPEN  mutants      1 of 2 items passed, 2496 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 12 (all): ../../var/cache/rumilly-eq/build/metal/src/rtl/rumilly_eq.sv:372: 'status_overflow && !target_valid' stuck at 0 in 'status_overflow && !target_valid && !targets_begun', in the logic of solution_discard
   SIGNOFF OPEN rumilly_eq_metal (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Setup is +0.031 ns and hold +0.035 ns. Revision C's draw has one survivor
more than revision A's, survivor 12, which keeps the discard flop from
taking OVERFLOW between a solve's start and its first target. That is the
window that the README lists as having no test at the ports: the bench's
saturated epochs raise the flag before their solve starts, where the start
itself takes it. Run signoff-09's record gives 24 of 30 on revision C; its
draw was not kept, so we cannot say which mutant differs. The pending row
of revision C's mutants now names this survivor.

The own checks pass: the clock report, the slot report (194 free spare
flops in 97 islands, every net beside one at 7 loads or fewer), the
utilization rules, the reset simulation and the scan-shift simulation, with
the two new flops on chain 3 (831). The strict antenna deck has 32 items
between 200 and 220 and none over.

Hand-off views
--------------

``make handoff-A``, ``make handoff-B`` and ``make handoff-C`` built the
views from this run's layouts, and each revision's check passed with its 14
files::

   PASS hand-off views in /work/main/build/handoff/C: 14 files

What was not run or checked
---------------------------

The run was one ``make signoff`` up to revision A's level and a second make
for revisions B and C, not one make from empty for all three, since the ECO
was stopped and changed on the way. The first ECO start's log was written
over by the second, so its line above is the one we read while it ran, and
its count of isolation buffers was not read. We did not compare revision
A's DEF or GDS with run signoff-09's, whose build is gone, so the sameness
rests on the sign-off figures, the repair's log lines and the picture.

Revision C's discard window, from a solve's start to its first target,
still has no test at the ports. The mutants stay at 24 of 30 on revisions A
and B and are 23 of 30 on revision C.
