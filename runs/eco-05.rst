Revision B's setup miss on the APB write path
=============================================

What was run
------------

Revision B's ECO ran unchanged on revision A of run signoff-07, in that
run's second make (eight threads), and missed setup in the same place as in
runs/eco-04. We read its routed database and parasitics with OpenSTA at the
slow and fast corners, found the cause, and ran the changed ECO on the same
revision A in a scratch build before the run's third make.

What we found
-------------

The miss is not caused by the hold delay cells. It is there before any
repair, on the ECO's own extraction after routing::

   ECO: after routing: setup -0.314 ns, TNS -0.64 ns, hold -0.357 ns
   u_accum.p_saturated$_DFF_PN0_/D          -0.314 (VIOLATED)
   u_apb_regs.epoch_len_value[8]$_DFFE_PN0P_/D  -0.150 (VIOLATED)

The accumulator endpoint is a new flop, and the repair fixes it. The APB
endpoint is an old register whose whole path is revision A's cells, from
paddr through the input buffer, the decode and seven of revision A's hold
delay cells. Revision A has it at +0.074 ns. The difference sits at the
start::

   revision A   input18165/X (sg13g2_buf_1)  fanout 2  0.041 pF  slew 0.264  0.282 ns
                hold18853/X  (dlygate4sd3_1)                      slew 0.175  0.829 ns
   revision B   input18166/X (sg13g2_buf_1)  fanout 5  0.052 pF  slew 0.335  0.336 ns
                hold18801/X  (dlygate4sd3_1)                      slew 0.210  0.887 ns

The patch's decode copies read paddr after its input buffer, and two of
them (eco_copy_296 and eco_copy_320) hang on net18166, paddr[5] behind its
buffer. Their pins and wire slow the buffer and the delay cell after it by
about 0.1 ns, and a few more loads further down take the rest. The repair
may change only the new cells, so it cannot win that back: the setup step
took the path to -0.150 ns and the hold step's delay cells, routed again,
to the -0.256 ns of runs/eco-04.

The hold repair itself did nothing. Its first move was a buffer at the port
pstrb[1], whose loads are all old cells held with dont_touch::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pstrb[1]'.

That error ends the command, so every hold miss went to our own delay
cells: 64 of them, two for each of the 32 prdata registers, whose hold
loops the patch rebuilt without revision A's hold cells. The 38 hold
endpoints all have 2.5 ns or more of setup slack, so those cells cost no
setup.

The fix
-------

The ECO now reads, before the patch, the setup slack of every net that the
patch will load. New loads of a net under 0.5 ns go behind one buffer of
their own beside the net's driver, so the old path sees one pin more and no
new wire::

   ECO: nets that the patch loads with setup slack under 0.5 ns: 8
   ECO: new loads of net18166 (setup slack 0.117 ns before the patch): 2 behind eco_isolate_1
   ECO: isolation buffers: 8

The hold delay cells now go on the input pin of the worst hold path that
has the most setup slack, instead of at the flop, and only where that pin
has 0.8 ns of setup slack to give. A miss without such a pin is written in
the stage's record and left to sign-off. We left the resizer's hold repair
in, since it works where the ports are not involved.

Result
------

A first trial in the scratch build stopped the hold step at no margin, and
held_clear came out 0.051 ns short after routing. With the margin of
0.05 ns, the third make of signoff-07 gave::

   ECO: after routing: setup -0.286 ns, TNS -0.30 ns, hold -0.358 ns
   ECO: hold delay cells: 65
   ECO: after: setup 0.039 ns, TNS 0.00 ns, hold -0.047 ns
   ECO: cells added 396, removed 120, resized 0, moved 0 (added or moved 396)

Setup is met. held_clear still got one delay cell, which the placement
parasitics read as enough and the route left 0.047 ns short (0.044 ns in
the sign-off command). The stage now repeats the delay-cell step on its
extracted parasitics when hold still misses, and routes only the new
cells' nets. Replayed on that run's routed revision B::

   ECO: before hold pass: setup 0.039 ns, TNS 0.00 ns, hold -0.047 ns
   ECO: routed hold pass: 1 delay cells
   ECO: nets rerouted after the routed hold pass: 2
   ECO: after: setup 0.038 ns, TNS 0.00 ns, hold 0.027 ns
   ECO: cells added 397, removed 120, resized 0, moved 0 (added or moved 397)

.. list-table::
   :header-rows: 1

   * - Figure, ECO's own extraction
     - unchanged ECO (signoff-07, second make)
     - changed ECO (signoff-07, third make)
     - with the routed hold pass (replay)
   * - setup after routing, before repair
     - -0.314 ns
     - -0.286 ns
     - 
   * - APB write path after routing
     - -0.150 ns
     - 
     - 
   * - setup at the end
     - -0.175 ns
     - +0.039 ns
     - +0.038 ns
   * - hold at the end
     - +0.027 ns
     - -0.047 ns
     - +0.027 ns
   * - hold delay cells
     - 64
     - 65
     - 66
   * - cells added or moved
     - 379
     - 396
     - 397

The same change inside a whole ECO, in a scratch checkout on signoff-07's
revision A, added the same delay cell, but the route after it cost setup::

   ECO: routed hold pass: 1 delay cells
   ECO: nets rerouted after the routed hold pass: 2
   ECO: after: setup -0.050 ns, TNS -0.05 ns, hold 0.027 ns
   ECO: cells added 397, removed 120, resized 0, moved 0 (added or moved 397)

The miss is the APB write path again, paddr[4] to
u_apb_regs.epoch_len_value[8], on the stage's extraction. The extra pass
routes the new delay cell beside pstrb[1]'s input buffer, among the APB
input nets, and the route after it moved one of that path's wires. The
replay and the whole ECO differ only in the session that runs the step, so
that route does not repeat between them. What limits revision B is
revision A's margin on this path, 0.074 ns with seven hold delay cells on
it: any route change among the APB inputs can take it.

What failed or went unchecked
-----------------------------

The resizer's hold repair still stops on the held port. We did not work out
whether it would do better with the ports' nets marked dont_touch. The
routed hold pass ran as a replay on a saved database, not yet as part of a
whole ECO run, and the changed ECO comes to 397 of the 400 cells allowed,
which leaves little room for a later patch. The new flops still take free
slots beside two spare islands (runs/signoff-07).
