Sign-off after the RTL mends of the tap swap, the readback, the window opening and EPOCH_LEN
============================================================================================

How it was built
----------------

All three revisions were built from empty in one clean checkout, flow
variant ``base``, eight threads, with ``build/`` a link to an empty folder.
The RTL mends changed revision A's netlist, so revision A was laid out again
and revisions B and C were made again on it. The makes in that checkout:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - How it ended
   * - 69bec0f
     - ``make signoff``, synthesis to the clock tree
     - stopped by hand, to take revision B's frozen exceptions and the
       comparison in ``make signoff-B`` (7bf1232)
   * - 7bf1232
     - ``make signoff``, the clock tree and global route from the stages
       above
     - global route missed its gate: ``setup -0.155 ns (at least -0.145)``
       on ``u_tap_loop.difference_q[16]``, whose path ran through the
       32-way tap multiplexer and the 17-bit subtraction in one cycle
       (about 6.4 ns of logic); mended in 2ab0892
   * - 2ab0892
     - ``make signoff``: revision A from synthesis to GDS and its sign-off,
       revision B's ECO, revision C's metal stage
     - revision A judged (see below); revision B built and refused by
       ``make signoff-B``, since its frozen exceptions differed from the
       committed empty list; revision C's stage stopped on a target_valid
       inverter shared between the tap loop and the solver (121576b)
   * - 5419908
     - the sign-off command on revision A again, after the structure check
       had found 18 unread inputs, then ``make own-checks``
     - the verdict below
   * - e572b75
     - ``make signoff-B`` with the ECO's list committed
     - the verdict below
   * - 121576b, 1582977, df48798
     - ``make signoff-C`` three times
     - see Revision C

The commits between the makes changed the bench, the documents, the
sign-off configurations and revision C's stage, and none of revision A's or
revision B's layout inputs after 2ab0892.

Revision A
----------

Global route met its gate, and the routed repair closed setup and hold in
three rounds but left one slew violation::

   Clock leaves split beside spare flops: 189 in 1 rounds
   setup -0.083 ns (at least -0.145), hold 0.051 ns (at least 0), overflow 0
   Routed repair round0: setup -0.984 ns, TNS -11.95 ns, hold -0.008 ns, 4 slew and 3 capacitance violations, 0 antenna nets
   Routed repair round1: setup -0.091 ns, TNS -0.12 ns, hold 0.024 ns, 3 slew and 0 capacitance violations, 1 antenna nets
   Routed repair round2: setup 0.025 ns, TNS 0.00 ns, hold 0.023 ns, 2 slew and 0 capacitance violations, 0 antenna nets
   Routed repair round3: setup 0.026 ns, TNS 0.00 ns, hold 0.023 ns, 1 slew and 0 capacitance violations, 0 antenna nets

The sign-off command fails revision A on that one pin and keeps the
mutants open::

   FAIL  electrical   17 of 19 items passed, 387 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_cap_ram0.u_macro/A_ADDR[3] 0.6149 ns (at most 0.5952)
   OPEN  mutants      1 of 2 items passed, 2476 s
   SIGNOFF FAIL rumilly_eq (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The net is driven by ``place13874`` (sg13g2_buf_2) at x = 1,227 um, and the
address pin with its antenna cell lies near x = 850 um, so one buffer drives
about 380 um of wire. The routed repair's rounds fixed the other slew
violations but not this one, and the stage keeps the best round. A larger
driver or a buffer half way along would close it. We did not make that
change in this run, because revisions B and C are built on this database.

The APB write path that limited revision B in run signoff-07 has room now.
With the EPOCH_LEN clamp on the 11-bit field, global route read 1.15 ns on
``u_apb_regs.epoch_len_value[1]``, where revision A of run signoff-07 had
0.074 ns on that path.

The first sign-off of this database failed the structure check on
``pstrb[3:2]`` and ``pwdata[31:16]``, which no register reads now that the
clamp reads only bits 10:0. No register has a writable field there, and they
are listed under ``[[allow]]`` with that reason (5419908). The first run was
stopped once its verdict could not change, and the command judged the
database again.

Revision B
----------

The ECO's patch loads two nets with under 0.5 ns of setup in revision A,
both put behind isolation buffers, and its routed repair meets hold without
the second delay-cell pass::

   before: setup 0.026 ns, TNS 0.00 ns, hold 0.023 ns, write data setup 2.245 ns, APB outputs setup 0.731 ns
   isolation buffers: 2
   after routing: setup -0.201 ns, TNS -0.33 ns, hold -0.364 ns, write data setup 0.8 ns, APB outputs setup 1.035 ns
   repair_timing -hold failed: RSZ-3009
   hold delay cells: 5
   repair: 82 cells added, 0 removed, 3 resized
   after: setup -0.009 ns, TNS -0.01 ns, hold 0.016 ns, write data setup 0.801 ns, APB outputs setup 0.605 ns
   cells added 379, removed 120, resized 0, moved 0 (added or moved 379)
   frozen exceptions: 6 new clock sinks, 120 removed cells

``make signoff-B`` first refused the ECO, since the committed exception list
was still empty (``the ECO's frozen exceptions differ from
signoff/rumilly_eq_eco.frozen.toml``). With the ECO's list committed
(e572b75), the frozen check keeps the clock tree and the placement and
passes, and the command fails revision B on setup and on the loads of the
new flops' reset nets::

   PASS  frozen       8 of 8 items passed, 291 s
           note: clock_tree: frozen.except allows 6 changes
           note: placement: frozen.except allows 120 changes
   FAIL  electrical   11 of 19 items passed, 529 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_accum.p_saturated$_DFF_PN0_/RESET_B 2.589 ns (at most 2.507), u_accum.overflow$_DFFE_PN0P_/RESET_B 2.578 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire18968/X 399.1 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 540 s
           fail setup/func/slow_1p08V_125C: -0.008849 ns (at least 0), u_accum.x_product_add[3]$_DFFE_PP_/Q to u_accum.x_saturated$_DFF_PN0_/D; 1 of 12513 endpoints miss, by 0.008849 ns in all
   OPEN  mutants      1 of 2 items passed, 2999 s
   SIGNOFF FAIL rumilly_eq_eco (not signed off): 27 passed; failed: slack, electrical; open: mutants; not applicable: rebuilt, levels, faults, record

Hold is met (+0.016 ns), where run signoff-07 missed it by 0.044 ns. The
APB write path that limited revision B there has about 1.15 ns in revision
A now, so the ECO's route no longer takes it below zero.

The reset misses come from the ECO's own choice of reset nets: each new
flop takes the nearest reset net with a free slot, by load count alone, and
nothing checks the net's slew or its driver's load afterwards. The routed
repair of the ECO only repairs timing. The setup miss is inside the patch's
saturation logic, 9 ps at the slow corner, which the ECO's repair left at
its own figure (-0.009 ns). Both need another ECO run, which needs about
45 minutes and a sign-off of an hour, and this run did not have them.

The own checks pass the clock report, the utilization rules and the
netlist simulations, the scan chains shifting 832, 829, 829, 829, 830, 829,
826 and 124 flops. The slot report fails::

   FAIL spare_slots                over 7 loads: spare_52_flop_1 scan_enable fanout_scan_en_0_219_net (8), spare_52_flop_0 scan_enable fanout_scan_en_0_219_net (8), spare_34_flop_1 scan_enable fanout_scan_en_0_23_net (8), spare_34_flop_0 scan_enable fanout_scan_en_0_23_net (8)

as in run signoff-07: the new flops take the only free slots of those
scan-enable nets. The strict antenna check passes
with 8 items between 200 and 220, as on revision A.

Revision C
----------

The metal stage ran three times on revision B's database and did not
complete. Each run changed only the stage's script:

.. list-table::
   :header-rows: 1

   * - Commit
     - What stopped it
     - Change
   * - 2ab0892
     - ``_190130_/A feeds u_tap_loop and other registers``: the new
       synthesis shares one inverter of target_valid between the tap loop's
       busy register and the solver, so that sink could not move to the
       gated strobe
     - 121576b: a free spare inverter outside the logic island drives the
       tap loop's loads of such an inverter from the gated strobe
   * - 121576b
     - ``after: setup -1.242 ns``, load_valid to u_tap_loop.swap_request,
       since the swap gate in the logic island put 0.145 pF and 0.159 pF of
       wire on that register's next state; and 2 antenna nets
     - 1582977: the swap gate goes in the island nearest the swap request
       register (118 um from it), and the discard flag is delivered there
   * - 1582977
     - ``after: setup -0.009 ns``, revision B's own miss; 2 antenna nets,
       the discard flag's delivered net to spare_11_buf_0 and the solver
       net _004412_, which the change does not touch but the router took up
     - df48798: antenna jumpers and a second route
   * - df48798
     - the same 2 antenna nets after the jumper repair and the second
       route
     - none in this run

The discard logic itself was built as the plan gives it in all three runs:
two flops in island 0, 6 um from the tap loop, with setup of 4.9 ns and
5.4 ns at their inputs and both in the chain beside the tap loop. A metal
change may add no diode, so the remaining antenna nets need a route that
keeps them short on the lower layers, or a delivery of the flag in shorter
hops. We did not try either.

What was not run or not met
---------------------------

- Revision C was not built, so it was not judged, and its own checks and
  figures were not made. runs/figures-metal.rst is still run signoff-07's.
- Revision A misses the slew limit on one SRAM address pin and the spare
  island rules of the plan check (70 islands against the plan's 71, three
  squares of logic near (1,050, 1,170) um out of reach). The first own-check
  run stopped at the plan check, so the clock report, slot report,
  utilization, netlist simulations and strict antenna check were run one by
  one after it; all of them pass (the strict antenna check with 8 items
  between 200 and 220). After the run, a reach margin of 40 um for the
  islands (92163c4) gives 98 islands at placement and passes the plan check
  there; that placement was not routed or judged.
- Revision B misses setup by 9 ps and the slew and capacitance limits on
  the reset nets of its new flops.
- The mutants stay at 24 of 30 on revisions A and B.
- ``make handoff`` was not run on these layouts.
- The discard window's new case, a solve that waits for the previous swap,
  has no port-level test: OVERFLOW cannot rise while a swap waits for a
  stopped stream.
