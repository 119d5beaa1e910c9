Sign-off of the release
=======================

How it was built
----------------

Both revisions were built by one ``make signoff`` in a fresh clone of commit
3bbeb90, flow variant ``base``, eight threads, with ``build/`` a link to an
empty folder. The make ran from synthesis to both sign-off levels and the
own checks without a stop. While it ran, the checkout took two later
commits, 028d40e during revision B's ECO and ea8864d before the sign-off
command started. Both change only signoff/pending, run records and
documents, none of them an input of a stage, and the command read the
pending rows of ea8864d. The layouts are the same as those of the scratch
runs grt-03 and eco-03: the placed netlists of both builds are identical,
and the routed repair, ECO and sign-off figures that we compared came out
equal.

Revision A
----------

Global route met the gate for detailed routing, and the release was routed
without ``ROUTE_DESPITE_GATE``::

   setup 0.050 ns (at least -0.145), hold 0.049 ns (at least 0), overflow 0
   ready

The routed repair kept its second round, which was clean (runs/grt-03)::

   Routed repair round0: setup -1.316 ns, TNS -7.44 ns, hold -0.051 ns, 3 slew and 12 capacitance violations, 0 antenna nets
   Routed repair round1: setup -0.049 ns, TNS -0.10 ns, hold 0.023 ns, 4 slew and 1 capacitance violations, 0 antenna nets
   Routed repair round2: setup 0.028 ns, TNS 0.00 ns, hold 0.023 ns, 0 slew and 0 capacitance violations, 0 antenna nets

The sign-off command's verdict and its open items::

   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        39 of 39 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 332 s
   PASS  lvs          13 of 13 items passed, 699 s
   PASS  drc          3 of 3 items passed, 1812 s
   OPEN  parasitics   0 of 3 items passed, 192 s
           fail slow_1p08V_125C: 1 of 64428 loaded nets have no or partial parasitics (unrouted or open?): scan_out_tie_share_189
   OPEN  mutants      1 of 2 items passed, 815 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF OPEN rumilly_eq (not signed off): 26 passed; open: mutants, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutant survivors are those of runs/mutants-02 and runs/mutants-03.

Revision B
----------

The ECO ran as in runs/eco-03, with the same report lines, and ended at
+0.029 ns of setup and +0.026 ns of hold on the flow's own figures. The
sign-off command's frozen check counts 382 cells added or moved, against the
bound of 400, where the script counts 386::

   PASS  frozen       5 of 5 items passed, 248 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        39 of 39 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 339 s
   PASS  lvs          13 of 13 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1843 s
   SIGNOFF OPEN rumilly_eq_eco (not signed off): 27 passed; open: mutants, parasitics; not applicable: lock, rebuilt, levels, faults, record

The parasitics item is revision A's tie net, which the ECO does not touch.

The tie net
-----------

``scan_out_tie_share_189`` is a tielo output that holds sixteen pins of
u_fft_rx_ram0 low (BIST and unused data inputs) and carries eight of the
antenna diodes that the flow puts beside every SRAM input before global
route. In the extraction, three of those diodes (``antenna_sram_2123``,
``2131`` and ``2135``) have 0 fF and no resistor to the net. The routed DEF
shows a Via1 landing inside each of their pin shapes, and LVS passes, so the
pins are joined in the layout. An extraction of the scratch run grt-03's
detailed route (5_2_route.odb, before the routed repair) gives the same
three pins at 0 fF, so the routed repair did not cause it. A tie-driven input needs no diode, and the cause fix is to
leave such pins out of the diode step ahead of global route. That changes
every later stage, and it was not made in this pass.

Own checks
----------

``make signoff`` ran the own checks on both final layouts with the
command's SPEF, and all passed. The utilization report now reads the
u_cap_ram0 strip at 65.2% (70.4% in signoff-03)::

   PASS region_density             every plan region at most 70% of its free area
   PASS sram_offset_slow           clk_core -1.056 ns, window -1.4 to -0.6 ns at the slow corner
   PASS eco_leaf_sinks             every leaf near the ECO areas at most 6 sinks, free slots eco_north 344, eco_south 179
   PASS reset: 972 output checks, every output known
   PASS scan: every chain shifts its length

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-04, revision A
     - signoff-04, revision B
   * - setup, slow corner
     - -0.27 ns (A), -1.24 ns (B)
     - +0.028 ns
     - +0.029 ns
   * - setup, typical and fast corners
     - +2.61 ns, +3.50 ns
     - +2.83 ns, +3.50 ns
     - +2.83 ns, +3.50 ns
   * - hold, worst corner and mode
     - +0.023 ns (A), +0.004 ns (B)
     - +0.028 ns
     - +0.033 ns
   * - slew and capacitance pins over
     - 4 and 6 (A)
     - none
     - none
   * - clock-pin slew at typical
     - 161 ps (A), 262 ps (B)
     - 141 ps
     - 141 ps
   * - ECO cells added or moved
     - 298
     - none
     - 382
   * - placed cells
     - 68,637
     - 67,204
     - 67,470
   * - cell area without fill
     - 980,685 um2
     - 966,193 um2
     - 969,780 um2
   * - power on the workload
     - 92.7 mW
     - 91.2 mW
     - 91.3 mW
   * - static IR drop
     - 0.15%
     - 0.14%
     - 0.14%
   * - mutants caught
     - 24 of 30
     - 24 of 30
     - 24 of 30

What failed or went unchecked
-----------------------------

Neither level is signed off: the mutant figure stays below 85%, and the tie
net's parasitics stay partial. The hand-off views were built afterwards in
the same checkout by ``make handoff``, 14 files for each revision, and both
passed their own check (``PASS hand-off views ... 14 files``). We
did not rerun the routed design with the diode step changed, and we did not
look for why the router joins those three diode pins without a wire that
the extraction attaches to them.
