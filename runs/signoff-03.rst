Sign-off of release 1.0
=======================

How it was built
----------------

Both revisions were built in one clean checkout, flow variant ``base``,
eight threads, with ``build/`` a link to an empty folder. ``make grt``
started at commit 40a6036, ``make gds`` routed revision A with
``ROUTE_DESPITE_GATE`` (runs/grt-02, which also says why the tree and global
route ran twice), and ``make signoff`` ran at commit 089abca. At that commit
every stage of revision A was up to date by its input checksums, so it built
revision B by the ECO (runs/eco-02) and judged both levels. A first
``make signoff`` at commit a39dc94 had stopped in the ECO's patch, and a
second at ee75bc7 in the ECO's last placement check; both are in
runs/eco-02. Later commits change only records and documents.

Routed repair
-------------

Detailed routing ended clean after one antenna round (8 nets, then 1, then
none). The routed repair then ran its two rounds on the extracted database::

   Routed repair round0: setup -0.603 ns, TNS -4.51 ns, hold -0.034 ns, 17 slew and 12 capacitance violations, 0 antenna nets
   Routed repair round1: setup -0.286 ns, TNS -0.50 ns, hold 0.029 ns, 4 slew and 6 capacitance violations, 0 antenna nets
   Routed repair round2: setup -0.268 ns, TNS -0.39 ns, hold 0.029 ns, 4 slew and 6 capacitance violations, 0 antenna nets

The second round moved setup by 18 ps only. Its worst path is the
butterfly's operand select, from ``u_sched.solver_butterfly_grant`` through
an ``a22oi_1`` and an ``xnor2_1`` that each drive about 40 fF (0.49 and
0.72 ns) into the Booth rows of ``v_re_carry_1[27]``. The repair's setup
moves are sizing, swaps, clones and buffer removal. We tried one more round
on the repaired database with every move of repair_timing (buffering
included, ``-repair_tns 100``); it resized 7 cells, could not buffer the
path's nets (RSZ-0075), and read -0.311 ns after its route, so it was not
kept and the stage was left as it is.

Revision A
----------

::

   SIGNOFF OPEN rumilly_eq (not signed off): 24 passed; open: mutants, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
           fail setup/func/slow_1p08V_125C: -0.26774 ns (at least 0), u_sched.solver_butterfly_grant$_DFFE_PN0P_/Q to u_butterfly.v_re_carry_1[27]$_DFF_P_/D; 4 of 12351 endpoints miss, by 0.3897 ns in all
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_fft_ref_ram0.u_macro/B_DIN[21] 0.71 ns (at most 0.5952), u_fft_ref_ram0.u_macro/B_DIN[27] 0.6329 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_tap_loop.load_i[8]$_DFF_P_/Q 351.8 fF (at most 300), place17951/X 339.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 161.07 ps (at most 150), u_capture.write_word[22]$_DFF_P_/CLK; 1 of 5847 pins over
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 10 (all): rtl/eq_butterfly.sv:256: u_solver.u_product_adder.sum[7] stuck at 0 (Yosys's $add, pin Y, bit 7 of 42)
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  lvs          13 of 13 items passed, 624 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - setup, slow corner
     - -2.78 ns, 86 endpoints
     - -0.27 ns, 4 endpoints
   * - setup, typical and fast corners
     - +1.30 and +3.27 ns
     - +2.61 and +3.50 ns
   * - hold, worst corner
     - -0.08 ns, 9 endpoints
     - +0.023 ns (fast)
   * - slew pins over, slow corner
     - 57
     - 4
   * - capacitance pins over, slow corner
     - 3
     - 6
   * - clock-pin slew at typical
     - 250 ps on 43 pins
     - 161 ps on 1 pin
   * - mean clk_core arrival, slow corner
     - 2.63 ns
     - 2.54 ns
   * - power
     - 94.8 mW
     - 92.7 mW
   * - IR drop
     - 0.40%
     - 0.15%
   * - cells, standard-cell area
     - 68,362, 965,101 um2
     - 68,637, 980,685 um2
   * - wire length
     - 3.80 m
     - 3.63 m
   * - mutants
     - 25 of 30
     - 24 of 30

The capacitance misses are the tap loop's load flops, which drive the
FIR's shadow taps across the FIR band, and a repair buffer on the same
nets. The slew misses are SRAM data and address inputs. The routed repair
read both on nets it had repaired from placement estimates, and its second
round, with 10% margins, did not reach them.

The mutant score fell by one. Mapping the solver's adders apart put a new
mutant in the draw, a stuck bit of the serial multiplier's accumulate
(``u_solver.u_product_adder.sum[7]``). It survives because the bench checks
the solver's taps against the model within a tolerance that a low product
bit does not cross. It needs an exact check of the solver, which this pass
did not write; it stays listed.

Revision B
----------

Revision B, from the ECO of runs/eco-02, was judged by its own level at the
same time::

   SIGNOFF OPEN rumilly_eq_eco (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record
           fail setup/func/slow_1p08V_125C: -1.2447 ns (at least 0), u_accum.p_product_add[1]$_DFFE_PP_/Q to u_accum.overflow$_DFFE_PN0P_/D; 6 of 12357 endpoints miss, by 1.712 ns in all
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_apb_regs.read_clear$_DFFE_PN0P_/D 3.422 ns (at most 2.507), eco_copy_489/Y 3.408 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_accum.overflow$_DFFE_PN0P_/Q 377.9 fF (at most 300), u_tap_loop.load_i[8]$_DFF_P_/Q 352.2 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place15632/X 9 (at most 8)
           fail slew/func/typ_1p20V_25C: 261.9 ps (at most 150), u_apb_regs.read_clear$_DFFE_PN0P_/CLK; 2 of 5850 pins over
   PASS  crossings    9 of 9 items passed, 160 s
   PASS  frozen       5 of 5 items passed, 221 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1743 s

The frozen check counts 298 cells added, none moved and 86 removed (goal
at most 400). Hold is met (+0.004 ns), and the held_clear to read_clear
crossing, now bounded, passes. Its own misses are the new flag's setup, a
weak copy gate driving read_clear's input, the flag's output wire to the
readback, one repair buffer to which the ECO gave a ninth load, and
read_clear's clock pin on the leaf it joined. The ECO's repair cannot reach
them past the held cells (runs/eco-02). Setup at typical is +2.14 ns and at
fast +3.49 ns; IR drop 0.15%; power 92.9 mW.

Revision B's pending rows were written before the run from the ECO's own
figures. Three of them named the misses as revision A's only; their text
was corrected after the run, and their patterns are the same.

Own checks
----------

The own checks ran on both final layouts with the sign-off's SPEF for each
corner. For revision A, in the ``make signoff`` itself: the clock report
passes (SRAM clock pins 1.038 ns ahead of the registers' mean at the slow
corner and 0.464 ns at the fast one, register spread 1.05 ns slow and
0.59 ns fast, largest clock fanout 8), the ECO slot report passes (346 and
211 free slots), and the four-state reset simulation and the scan-shift
simulation of the final netlist pass. The utilization report fails::

   FAIL region_density             over 70%: strip,u_cap_ram0 70.4%

Revision B's own checks started global route of revision A again: they
passed REPORTS_DIR on make's command line, and the route stage's inputs name
a file in it. We stopped that make before global route wrote anything (the
databases of revision A kept their times and contents; only the global
route log was truncated, whose figures runs/grt-02 had already taken), fixed
the Makefile (commit 16297ab) and ran ``make own-checks-eco`` alone. Its
results match revision A's: the clock report passes (1.041 ns ahead), the
ECO slot report passes, the reset and scan simulations pass, and the
utilization report fails on the same strip at 70.9%.

What failed or went unchecked
-----------------------------

- Setup at the slow corner (A -0.27 ns, B -1.24 ns), slew, capacitance,
  fanout (B), clock slew at typical, the mutant score and the strip's
  density fail, each in signoff/pending with its cause.
- The new mutant survivor in the solver's product adder has no test yet.
- Global route missed its gate and the route was started past it.
- The lock was not compared: the release checkout has no copy of it beside
  it, and the command marks the check not applicable. The lock check passes
  in the project's own checkout.
- The routed repair round with every move was run on a copy and not kept;
  its database is not the release's.
