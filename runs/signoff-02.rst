Whole sign-off of the closure pass
==================================

Revision A's layout of run route-02 (RTL and flow of commit 8deea4e with the
stage fixes up to commit 18b773e, flow variant ``fast``, eight threads) went
through the whole sign-off command in both modes at the slow, typical and
fast corners, with ``--record``. The final database is the routed database
without routed repair, filled under the strips and without the partial
blockages (``flow/drop_keep_outs.tcl``, applied to the written database by a
scratch script with the same proc, since the final stage had run before that
fix). A first whole run on the database before that fix failed placement
(7,409 cells out of their rows under the partial blockages) and DRC (531
NW.b and 43 pSD.b notches in the unfilled strips); both pass now.

::

   SIGNOFF OPEN rumilly_eq (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        32 of 39 items passed, 134 s
           fail setup/func/slow_1p08V_125C: -2.7847 ns (at least 0), u_fir.gen_multiplier[5].tap_i[0]$_DFF_PN0_/Q to u_fir.group_sum_re[142]$_DFF_P_/D; 86 of 11765 endpoints miss, by 41.23 ns in all
           fail hold/func/fast_1p32V_m40C: -0.080537 ns (at least 0), u_fir.gen_multiplier[0].tap_q[11]$_DFF_PN0_/Q to u_fir.gen_shadow[2].tap_q[14]$_DFF_PN0_/SCD; 9 of 11757 endpoints miss, by 0.3663 ns in all
   OPEN  electrical   9 of 19 items passed, 133 s
           fail slew/func/slow_1p08V_125C: 57 pins over; worst _166991_/B 5.118 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _166577_/Y 399.6 fF (at most 300)
   OPEN  clocks       14 of 16 items passed, 331 s
           fail slew/func/typ_1p20V_25C: 249.66 ps (at most 150), u_fft.ref0_a_address[5]$_DFF_P_/CLK; 43 of 5554 pins over
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  lvs          13 of 13 items passed, 548 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - setup, slow corner
     - -9.77 ns, 703 endpoints
     - -2.78 ns, 86 endpoints
   * - setup, typical corner
     - -2.34 ns
     - +1.30 ns
   * - hold, worst corner
     - -0.51 ns
     - -0.08 ns, 9 endpoints
   * - recovery
     - -1.99 ns
     - met
   * - slew pins over, slow corner
     - 377
     - 57
   * - capacitance pins over, slow corner
     - 118
     - 3
   * - ports without a buffer
     - 57
     - 0
   * - clock-pin slew at typical
     - 776 ps on 67 pins
     - 250 ps on 43 pins
   * - antenna nets
     - 1
     - 0
   * - power
     - 93.4 mW
     - 94.8 mW
   * - IR drop
     - 0.51%
     - 0.40%

The own checks on the same database, with the sign-off's SPEF for each
corner: the clock report passes (SRAM pins 1.129 ns ahead of the registers'
mean at the slow corner, 0.51 ns at the fast one, register spread 0.81 ns
slow and 0.42 ns fast, largest clock fanout 8); the utilization report
passes (57.8% of the core, 41.8% of the free area, no partial blockage left);
the ECO slot report fails on eight leaves at eight sinks (runs/cts-02); the
four-state reset simulation and the scan-shift simulation of the final
netlist pass.

Every failing item stands in signoff/pending with its figure and cause. The
routed repair, which would take the FIR's setup paths, the hold paths, the
slew and the capacitance misses, did not run on this layout (runs/route-02).

Revision B
----------

Revision B's database from run eco-01, filled and stripped of its partial
blockages in the same way, went through revision B's level
(``signoff/rumilly_eq_eco.toml -D variant=fast``). Its equivalence with the
patched RTL's synthesis, the frozen outline, pins and ports, placement,
routing, LVS and the bench pass. Setup (-3.35 ns), hold (-0.49 ns),
electrical and clock slew fail; see the README and signoff/pending for the
causes. DRC is clean, and the 400-cell goal passes: the frozen check counts
285 cells added, none moved and 128 removed, fill aside.

::

   SIGNOFF FAIL rumilly_eq_eco (not signed off): 26 passed; failed: mutants, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1720 s

The verdict is FAIL rather than OPEN because revision B's pending rows were
written after the run had read the pending list; they now stand for the
next run.
