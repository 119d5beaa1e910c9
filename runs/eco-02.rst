Overflow ECO on the release layout
==================================

Revision B is revision A's final database after the overflow ECO
(flow/eco.tcl with flow/eco_steps.tcl, flow/eco_patch.py and
flow/eco_logic.py). This run is the ECO stage of the release's
``make signoff`` (runs/signoff-03), on revision A from the same checkout.
Its record is the script's own ``6_eco.txt``, quoted below, and the
sign-off of revision B.

Two things changed since run eco-01. The patched RTL now saturates from the
accumulator's wrapped 32-bit sums, since revision A maps those adders apart
(eq_fast_adder), and synthesis of that RTL merged the overflow flag's hold
term into one gate with the power lane's data. The patch stopped on it in
the first attempt of this run::

   RuntimeError: the overflow flag's hold term was not found

The patch now builds the hold term from the flag and its clear where it
finds no gate input that carries it alone. The clear is the widest net in
the flag's fan-in whose support is APB registers only and holds
read_clear, and its polarity is read from the 4,096 simulated words (a
clear is rare, so a net set in most words is its complement). The proof of
the patched netlist against the synthesis of the patched RTL then passed.
Second, the ECO also bounds the new held_clear to read_clear crossing
(constraints/rumilly_eq_eco.sdc), limits the fanout of the nets it creates,
and records a repair step that the held cells refuse instead of stopping.

The patch
---------

::

   Registers whose next state changed: 133, new registers: 3
     new: u_accum.overflow$_DFFE_PN0P_, u_apb_regs.held_clear$_DFFE_PP_, u_apb_regs.read_clear$_DFFE_PN0P_
   Fanout buffers on database nets: 10
   Cells added: 259, cells removed: 86, pins moved: 136

.. list-table::
   :header-rows: 1

   * - New flop
     - Clock leaf joined
     - Sinks on the leaf before
     - Scan chain and place
   * - u_accum.overflow
     - clkbuf_leaf_633_clk_core_regs, 24 um away
     - 4
     - chain 0, ahead of u_accum.x0_write_data[31] (position 317)
   * - u_apb_regs.held_clear
     - clkbuf_5_17_0_pclk, 15 um away
     - 4
     - chain 7, ahead of u_apb_regs.read_request (position 70)
   * - u_apb_regs.read_clear
     - clkbuf_leaf_188_clk_core_regs_part87, 17 um away
     - 4
     - chain 6, ahead of u_sched.windows_accepted[10] (position 576)

Timing through the ECO
----------------------

The first full run of the fixed patch stopped at its last placement check,
because the final fill overlapped the fill of the last route (DPL-0033).
Its figures showed the two misses that the delay-cell step then had to
cover::

   after routing: setup -1.613 ns, TNS -2.07 ns, hold -0.310 ns, write data setup 1.007 ns, APB outputs setup 2.755 ns
   after: setup -0.904 ns, TNS -1.37 ns, hold -0.247 ns, write data setup 1.007 ns, APB outputs setup 2.084 ns

Read on that run's routed database with its own extraction, the setup miss
was the new flag's input, ``u_accum.overflow`` D at -1.61 ns, and the hold
miss was pclk's ``u_apb_regs.prdata`` D at -0.31 ns at the fast corner: the
patch gives prdata the new netlist's cones, which lack the hold cells that
revision A's repair had put on them. The delay-cell step had looked only at
the new flops' inputs, which met hold. It now puts up to two delay cells on
every flop input that a new cell drives, and the script removes the last
route's fill before the final fill. The release run, from revision A
again::

   before: setup -0.268 ns, TNS -0.39 ns, hold 0.029 ns, write data setup 2.289 ns, APB outputs setup 1.853 ns
   after routing: setup -1.613 ns, TNS -2.07 ns, hold -0.310 ns, write data setup 1.007 ns, APB outputs setup 2.755 ns
   repair_design failed: RSZ-3006
   repair_timing -setup failed: RSZ-0074
   repair_timing -hold failed: RSZ-3009
   hold delay cells: 7
   repair: 39 cells added, 0 removed, 2 resized
   after: setup -1.245 ns, TNS -1.71 ns, hold 0.004 ns, write data setup 1.007 ns, APB outputs setup 2.011 ns
   antenna nets 0, router DRC violations 0

The script's last count (125,292 cells added) includes the fill it places
again; the sign-off's frozen check counts the cells (below).

The saturation costs the write data 1.3 ns and leaves them 1.0 ns of slack.
Hold is met. The ECO's own repair cannot reach the setup miss at the flag:
the old cells are held, so repair_design stops where it would buffer a net
with a held load (RSZ-3006), repair_timing -hold stops on them (RSZ-3009),
and repair_timing -setup stops on RSZ-0074.

Sign-off of revision B
----------------------

Revision B's level ended in SIGNOFF OPEN (runs/signoff-03): 25 checks pass,
among them equivalence with the patched RTL and its synthesis, frozen
ports, pins, pin order and outline, crossings (the new one included), hold,
DRC, LVS and IR drop (0.15%). The frozen check counts 298 cells added, none
moved and 86 removed, against the goal of 400. Setup misses by 1.24 ns at
the flag, from ``u_accum.p_product_add[1]``, and electrical and clock slew
fail on the cells named in the README; all stand in signoff/pending.

What was not checked
--------------------

The first run's paths were read with OpenSTA on its routed database and its
own extraction, at the slow and fast corners in func mode only. No attempt
at the flag's setup miss beyond the ECO's own repair was made in this pass;
moving the flag's terms nearer the sums, or letting the repair size old
cells, are the next ones.
