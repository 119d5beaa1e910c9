Global route of the closure RTL
===============================

Run signoff-02 left setup at -2.78 ns on extracted parasitics and -1.48 ns
at global route, all of it in the FIR's reduction into ``group_sum``. We
took the design through global route three more times, each time fixing the
cause that the last one's worst path showed, and judged each at global route
against the detailed-route gate (setup within 2% of the period, -0.145 ns,
hold met, no overflow). Each run was a clean checkout of the commit named,
built by ``make grt`` in variant ``base`` with eight threads. Slack is the
flow's own at the slow corner on global-route parasitics after the repair
steps of ``flow/grt.tcl``.

Causes and fixes
----------------

The FIR multiplied in groups of two multipliers, so product stage 1 reduced
24 Booth rows in seven levels of full adders. With one multiplier a group it
takes five levels; the next stage then sums twelve rows instead of six,
which has time to spare. The flops of stage 1 double (run grt-02a).

With the FIR out of the way, the worst path was a 32-bit carry chain in the
accumulator's read-modify-write (``u_accum.p_old[1]`` to
``p0_write_data[30]``, 40 gates)::

   u_accum.p0_write_data[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.75   10.52   -0.77 (VIOLATED)

Flat ABC area recovery maps wide adders as ripple chains, which the
butterfly had already shown. The three accumulator adders became
``eq_fast_adder`` instances, the kept module the butterfly uses, and revision
B's patch now saturates from the wrapped 32-bit sums (run grt-02b).

The next worst path was the solver's serial multiplier, whose accumulate
``product <= (product <<< 6) + partial`` had become a 36-level chain::

   Startpoint: u_solver.product[1]$_DFFE_PP_
   Endpoint: u_solver.product[37]$_DFFE_PP_
                                    -0.29   slack (VIOLATED)

That adder and the solver's 43-bit square sum are ``eq_fast_adder``
instances too (run grt-02c). In grt-02c the worst path is one FIR reduction
path whose last gate, an ``xnor2_1``, drives a long wire into its flop
(1.33 ns of slew, 1.06 ns of delay). Setup repair stopped there::

   setup -0.149 ns (at least -0.145), hold 0.047 ns (at least 0), overflow 0
   not ready

The tree change below (commit 9d645a4) was meant for grt-02c, but its
clock-tree stage had taken its input checksums a few seconds before the
change arrived in the checkout, so grt-02c's tree is the obstruction-aware
one. The next ``make`` in that checkout saw the new script and rebuilt the
tree and global route (run grt-02d, the layout of record). There the tree
itself met setup (+0.05 ns after its repair), but global route read worse:
setup repair reached -0.27 ns, and antenna repair and the incremental route
took it to -0.41 ns with hold at -0.08 ns, on ``u_sched.solver_lambda``::

   setup -0.407 ns (at least -0.145), hold -0.081 ns (at least 0), overflow 0
   not ready

We routed grt-02d with ``ROUTE_DESPITE_GATE``. Its reason was written for
grt-02c and quotes that run's -0.149 ns, which is wrong for this layout;
``5_2_route_gate.txt`` keeps both the reason and the gate's own figures
above. The routed repair then took setup from -0.603 to -0.268 ns and hold
to +0.029 ns in two rounds (runs/signoff-03).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Placed WNS (ns)
     - After the tree (ns)
     - Global route, before repair (ns)
     - Global route, final (ns)
     - Hold (ns)
     - Overflow
     - Cells
     - Worst endpoint
   * - signoff-02
     - 8deea4e
     - (layout of record before)
     - not recorded
     - not recorded
     - -1.47
     - -1.48
     - +0.05
     - 0
     - 68,362 (routed)
     - ``u_fir.group_sum_re[142]``
   * - grt-02a
     - 97a4b45
     - FIR groups of one multiplier
     - -0.09
     - -0.47
     - -1.02
     - -0.77
     - +0.03
     - 0
     - 67,863
     - ``u_accum.p0_write_data[30]``
   * - grt-02b
     - 868743a
     - accumulator adders apart
     - -0.01
     - -0.25
     - -0.53
     - -0.29
     - +0.02
     - 0
     - 68,121
     - ``u_solver.product[37]``
   * - grt-02c
     - 40a6036
     - solver adders apart
     - -0.03
     - -0.08
     - -0.67
     - -0.149
     - +0.05
     - 0
     - 68,598
     - ``u_fir.group_sum_im[207]``
   * - grt-02d
     - 9d645a4
     - tree without obstruction handling
     - -0.03
     - +0.05
     - -1.17
     - -0.41
     - -0.08
     - 0
     - 68,592
     - ``u_sched.solver_lambda[0]``

Global route used 25.5% of the routing resources in grt-02c (Metal2 40%,
Metal3 41%) and 24.6% in grt-02d, with no overflow on any layer. grt-02a was
routed to test the routed stages and then stopped in detailed routing when
grt-02b superseded it.

Clock tree
----------

Signoff-02's clock slew at typical (250 ps on 43 pins) sat on leaves whose
driver stood 330 um from its eight sinks, across a macro row, for example
``clkbuf_leaf_329_clk_core_regs`` at y = 831.6 um with its sinks at
y = 1,164 to 1,176 um. The tree builder had put these drivers there itself
(``4_0_built.odb``, before any legalization): its obstruction handling moves
a buffer whose tree point falls on a macro, and for sinks along a macro's
edge it moved them past the next row. We tried two fixes on grt-02b's
placement and compared them with placement parasitics at typical:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 150 ps
     - Worst clock-pin slew (ps)
     - Leaves with the driver over 100 um from its sinks' centre
     - Farthest leaf driver (um)
   * - as in signoff-02
     - 265 of 7,149
     - 765
     - 336 of 790
     - 350
   * - leaf drivers moved to their sinks' centre after the tree
     - 301 of 7,147 (on signoff-02's RTL, where the same tree had 273)
     - 901
     - not measured
     - not measured
   * - built with ``-no_obstruction_aware`` (kept)
     - 6 of 7,152
     - 499, at the root buffer's input
     - 1 of 790
     - 176

Moving the drivers after the tree only moved the long wires up a level, onto
the nets that feed the leaf drivers. Without the obstruction handling, the
legalizer puts a driver that falls on a macro on the nearest free site,
beside the macro's edge, and the whole tree is shorter (mean arrival at the
registers 2.27 ns against 2.46 ns on placement parasitics).

What was not checked
--------------------

The comparison of the trees is on placement parasitics, not extracted ones;
the routed figures are in the sign-off record. Whether the new tree or the
placement's noise cost grt-02d its 0.26 ns against grt-02c was not
separated. grt-02a was stopped in detailed routing. grt-02b was routed and
repaired to -0.081 ns setup and +0.023 ns hold (one round), and a sign-off
run of it (not of record) read the same -0.081 ns, with clock slew at
typical still failing (286 ps on 54 pins) on its obstruction-aware tree.
