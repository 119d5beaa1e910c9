Antenna repair that emptied the strips
======================================

The first full pass lost the APB readback path to -9.77 ns at sign-off, and
its record put the cause on long nets left unbuffered after antenna repair
(finding FP3). With the new repair order, global route in this pass repairs
electrical rules, setup and hold before the antennas and again after them,
so that no net should stay unbuffered. It still fell from -0.78 ns to
-10.48 ns at the antenna step, on different paths in each variant
(``u_apb_regs.held_read_value`` in the old RTL's run, ``u_tap_loop`` in the
new one), with hold from +0.05 to -0.46 ns:

::

   Slack after hold repair
   worst slack max -0.78
   worst slack min 0.05
   Slack after antenna repair
   worst slack max -10.48
   worst slack min -0.46

We reran global route and antenna repair alone on a copy of the tree
database and read the worst paths. The gates at fault drive 0.37 to 0.66 pF
at slews of 3.5 to 8.5 ns, with no diode on their nets:

::

     1    0.661    8.450    5.677    6.062 ^ _194371_/Y (sg13g2_nor2_1)
     1    0.402    3.495    4.321   12.889 v _101320_/Y (sg13g2_inv_1)

The driver ``_101320_`` stood at x = 454.6 um, its load at x = 852.0 um, in
ch_north beside the north ECO area. repair_antennas legalizes its diodes with
detailed_placement, and the detailed placer treats every blockage as hard.
The partial blockages over the pin-edge strips and the ECO areas, which the
global placer fills to 65% and 55%, then have to be emptied, and their cells
go to the nearest free rows, here 400 um west into the FIR band. The flow's
own ``legalize`` lifts those blockages around detailed_placement for that
reason since the first pass; repair_antennas had no such guard. The APB
readback multiplexer sits in the north ECO area, which explains the first
pass's readback miss as well.

Fix: ``flow/legalize.tcl`` has ``lift_partial_blockages`` and
``restore_partial_blockages``, and global route, detailed route and the
routed repair lift them around every repair_antennas. The placement check
after it must also run before they are restored, or it counts every cell
under them as out of its row (7,403 in the first try of the fix).
