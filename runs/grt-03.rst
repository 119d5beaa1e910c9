Global route and routed repair with the grant copies
====================================================

Run signoff-03 left setup at the slow corner at -0.27 ns on four endpoints,
all from the scheduler's butterfly grant into the butterfly's first stage.
Its path spends 1.67 ns between the grant flop and the operand multiplexers,
in a tree of six buffers and inverters that fans the grant out to about 150
select inputs, and then 1.2 ns in an ``a22oi_1`` and an ``xnor2_1`` on about
40 fF each, two cells that the kit has in size 1 only::

   3.1364 ^ u_sched.solver_butterfly_grant$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   ...
   4.8083 v place15911/X (sg13g2_buf_8)
   5.2953 ^ _131627_/Y (sg13g2_a22oi_1)
   6.0115 ^ _131629_/Y (sg13g2_xnor2_1)
   ...
   -0.2677   slack (VIOLATED)

This run was built with eight threads in variant ``base`` in a scratch copy
of the working tree that became commits 651ea5b and 55da4b4, not in a clean
checkout. The figures of record are those of the release run.

Causes and fixes
----------------

The four multiplier operands (b and w, real and imaginary) now each take a
register that follows the grant, so each select tree drives 16 or 24 bits
(commit 651ea5b). A copy releases on its own value, so synthesis cannot merge
it with the grant; the synthesized netlist keeps all four
(``u_sched.g_operand_select[0..3].operand_select``). Bench and coverage pass
unchanged on the new RTL.

Global route now meets the gate for detailed routing, where grt-02d had
missed it by 0.26 ns::

   before (grt-02d): setup -0.407 ns (at least -0.145), hold -0.081 ns (at least 0), overflow 0
                     not ready
   after:            setup 0.050 ns (at least -0.145), hold 0.049 ns (at least 0), overflow 0
                     ready

The detailed route read worse again, -1.32 ns on extracted parasitics, at
the FIR's ``pair_rows`` stage. Two of its gates drive the long wires between
multiplier groups without a buffer (an ``a21oi_2`` on 230 fF and an
``a22oi_1`` on 225 fF with 2.9 ns of slew), which global route's estimate had
put well below the limits::

   2     0.230    1.091    0.906    4.297 v _127413_/Y (sg13g2_a21oi_2)
   1     0.225    2.893    2.720    7.017 ^ _127532_/Y (sg13g2_a22oi_1)
   -1.316   slack (VIOLATED)

The routed repair's first round took that to -0.049 ns and the capacitance
misses from 12 to 1, but left 4 slew pins where there had been 3, and the
stage threw the round away and kept the unrepaired route::

   Routed repair round0: setup -1.316 ns, TNS -7.44 ns, hold -0.051 ns, 3 slew and 12 capacitance violations, 0 antenna nets
   Routed repair round1: setup -0.049 ns, TNS -0.10 ns, hold 0.023 ns, 4 slew and 1 capacitance violations, 0 antenna nets
   Routed repair round 1 did not improve, keeping 5_2_route.odb

A round is now judged on one count of slew and capacitance misses together,
with neither slack allowed to fall by more than 10 ps. Commit 55da4b4 holds
that change and the two that this run already had: electrical margins of
25% instead of 10%, since nets that the repair had fixed on placement
estimates came out up to 23% over once extracted, and a third round. The
repair stage alone ran again from the same route::

   Routed repair round1: setup -0.049 ns, TNS -0.10 ns, hold 0.023 ns, 4 slew and 1 capacitance violations, 0 antenna nets
   Routed repair round2: setup 0.028 ns, TNS 0.00 ns, hold 0.023 ns, 0 slew and 0 capacitance violations, 0 antenna nets
   kept round2.odb: setup 0.028 ns, hold 0.023 ns, 0 slew and 0 capacitance violations, 0 antenna nets

The second round was clean, so the third did not run. The old worst endpoint,
``u_butterfly.v_re_carry_1[27]``, has +0.396 ns on that database, and the
worst is +0.03 ns at ``u_butterfly.v_im_sum_1[26]``.

Results
-------

Slack is the flow's own at the slow corner (setup) and the fast corner
(hold), on global-route parasitics for global route and on the routed
repair's OpenRCX extraction after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - grt-02d and signoff-03 (before)
     - grt-03 (after)
   * - global route, setup
     - -0.407 ns
     - +0.050 ns
   * - global route, hold
     - -0.081 ns
     - +0.049 ns
   * - global-route overflow
     - none
     - none
   * - detailed route, setup
     - -0.603 ns
     - -1.316 ns
   * - routed repair, setup
     - -0.268 ns after two rounds
     - +0.028 ns after two rounds
   * - routed repair, hold
     - +0.029 ns
     - +0.023 ns
   * - slew and capacitance pins
     - 4 and 6
     - 0 and 0

What was not checked
--------------------

The clock tree stage showed a clock-gating setup miss at the FIR's active
gate (``u_fir.u_active_gate.u_cell/GATE``, -0.10 ns), which global route's
repair removed; we did not trace why the new placement moved it. The
detailed route's jump from +0.05 to -1.32 ns on two FIR nets shows that
global route's estimate is still far from extraction on the longest nets;
we repaired it afterwards instead of finding the cause. Sign-off did not run
on this layout: the release run judges the same commits from a clean
checkout.
