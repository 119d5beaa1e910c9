Revision C with the swap gate at the register input
===================================================

Cause
-----

In runs/metal-01 the swap gate stood on the output of the tap loop's swap
request register and added an inverter and a size-1 NOR2 to the path into
the FIR's active tap clock gate. That path has little room even in
revision B. Read on revision B of run signoff-07 after its ECO's route::

   u_tap_loop.swap_request$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     2.950
   _113202_/Y (sg13g2_nor2_1)                                 3.375
   ... six buffers of swap_now ...
   u_fir.u_active_gate.u_cell/GATE (sg13g2_slgcp_1)           7.795   slack 0.147

Moving the gate into an island beside _113202_ would still have put two
gates and a detour on a path with 0.15 ns. The register's own input has
plenty::

   u_tap_loop.load_index[0]$_DFF_P_/Q                          2.993
   _144004_/Y (sg13g2_nor4_1), _144006_/Y (sg13g2_nand2_1), place14728/X, _144011_/Y
   u_tap_loop.swap_request$_DFF_PN0_/D                          5.095   slack about 3.9

Fix
---

The revision C patch now gates the register's next state: the tap loop
takes solution_discard as an input, and its swap request does not set while
the flop is set. As before, the gate never acts in operation, since the flop
cannot rise while the tap loop is busy, and software sees the same STATUS
and TAP readback. doc/plan.rst gives the new place. flow/metal_eco.tcl puts
the island's second inverter and NOR2 between the register's old next-state
net and its D pin, and connects the FIR as in revision B. The bench of
revision C passes on the new patch (16 of 16 runs, 98.6% of lines).

A first try of this stage in run signoff-07 stopped because it asked for
scan-enable nets with two free slots, to keep one for the island's other
flop, and revision A has none: every scan-enable group near a spare flop
has exactly seven loads. The stage takes the nearest net with one slot
again, and the slot report now lists the other flop of a used island with
the nearest net that still has a slot, without failing it.

Trial
-----

On revision B of signoff-07's first make (the unchanged ECO), in a scratch
build with four threads, the change routed 24 nets clean and left the
timing as it was::

   ECO: before: setup -0.175 ns, TNS -0.41 ns, hold 0.027 ns
   ECO: after: setup -0.175 ns, TNS -0.41 ns, hold 0.027 ns
   ECO: spare_00_flop_0/D setup 4.961 ns, hold 0.284 ns
   ECO: spare_00_flop_0/SCD setup 6.283 ns, hold 0.199 ns
   ECO: antenna nets 0, router DRC violations 0

The -0.175 ns is revision B's own miss (runs/eco-05), which revision C
inherits. Run signoff-07 gives the figures of record.

What went unchecked
-------------------

The trial was read on the stage's own extraction only. The sign-off
command's view of revision C is in runs/signoff-07.
