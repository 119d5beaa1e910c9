# Rumilly-EQ

Rumilly-EQ is the adaptive group-delay and amplitude-ripple equalizer of one
carrier channel in a DVB-S2X gateway demodulator. It takes T/2 samples from
the matched filter, learns the transponder's response from the known symbols
of headers and pilots, and hands equalized symbols to carrier recovery
through a fractionally spaced FIR whose taps follow that estimate from epoch
to epoch. It is one flat block in IHP SG13G2 at 137.5 MHz with twelve SRAM
macros. The specification is [doc/plan.rst](doc/plan.rst), what the
neighbours and software see is in [doc/interface.rst](doc/interface.rst), and
the review findings are in [doc/design_review.rst](doc/design_review.rst).

![Routed layout: the FIR band on the west, six macro rows in two columns, the spine between them](doc/routed.png)

The picture is revision A's routed design with its spare islands (run signoff-08),
drawn by `make picture-routed` with Metal2 to Metal5 and the TopMetal1
straps. The placed picture is [doc/placed.png](doc/placed.png) from the
first pass.

## Releases

| Release | Commit | Run of record | Tag name |
|---|---|---|---|
| 1.0 | 6cd729c | signoff-03 | v1.0 |
| 1.1 | 2b5ad14 | signoff-04 | v1.1 |
| 1.2 | 7e34542 | signoff-05 | v1.2 |

The tag names were made in a working copy and did not land with the
commits, so the commit and the run are what name a release.

## Status

Release 1.3, spare cells and a metal-only revision C, is **not reached**.
Rumilly-EQ is **not signed off**. The RTL now carries four mends: a solve's
taps wait until the previous set has been swapped into the FIR, TAP[i] reads
the FIR's active set, a known run in progress when adaptation is enabled
opens its window, and EPOCH_LEN clamps its field [10:0] alone. The bench has
a test for each, which fails on the RTL before the mend. With them revision
A was laid out again, revision B made again on it and revision C's metal
stage run on that, in run signoff-08 (runs/signoff-08.rst):

| Level | Revision | Verdict | What is open |
|---|---|---|---|
| rumilly_eq | A, with 70 islands of spares | SIGNOFF FAIL | one SRAM address pin 20 ps over its slew limit, mutants (pending) |
| rumilly_eq_eco | B, the overflow ECO | SIGNOFF FAIL | setup -0.009 ns on one new flop, slew on five reset pins of new flops and one wire buffer's load, mutants |
| rumilly_eq_metal | C, the discard in metal alone | not built | the metal stage leaves two nets over the antenna ratio |

The figures below come from run signoff-08, flow variant `base`, eight
threads. Revision A's layout was built at commit 2ab0892 and judged at
5419908, and revision B was built at 2ab0892 and judged at e572b75; the run
record lists every make. Revision C's figures in runs/figures-metal.rst are
still those of run signoff-07, of the revision C before the mends.

Commits after the run change revision A's flow: the spare islands are
placed with 40 um of margin on their reach instead of 5 um, which gives 98
islands at placement and meets the reach rule that run signoff-08 missed.
That placement has passed the plan check, the plan check's faults and the
early sign-off, and has not been routed, so the layout figures below are
those of the flow at 2ab0892.

Besides the four mends, seven RTL changes followed RTL freeze (commit
19f991b), each with a global-route report as its reason (doc/design_review.rst, FP5, FP6, FP9,
FP10 and FP12, and the tap loop's selected-tap register, from run
signoff-08's global route).
FIR latency stays 6 cycles. The outline has been fixed since freeze and the
floorplan asserts it.

| Outline | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 2,295.36 | 1,546.02 | 3.549 |
| core | 2,259.84 | 1,508.22 | 3.408 |

The core holds 1.005 mm2 of SRAM. Cells and macros fill 58.4% of it in
revision A, which has 66,399 placed cells (53,455 logic cells among them)
with 985,208 um2 of standard cells without fill.

Revision A:

| Target | Limit | signoff-08 | signoff-07 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | met, +0.026 ns | +0.038 ns | signoff slack |
| setup, typical and fast corners | as above | +2.79 ns, +3.41 ns | +2.80 ns, +3.50 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.023 ns at the fast corner | +0.029 ns | signoff slack |
| shift mode setup | 40 ns | met, +20.6 ns at the slow corner | +20.1 ns | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.075 ns on extracted parasitics | 1.027 ns | clock report |
| slew, capacitance, fanout | Liberty and SDC limits | **missed**: u_cap_ram0 A_ADDR[3] at 0.615 ns, limit 0.595 ns | met | signoff electrical |
| parasitics of every loaded net | complete | complete | complete | signoff parasitics |
| global-route overflow | none | none, setup -0.083 ns at the gate | same | route gate report |
| DRC, LVS, routing, antenna | clean | clean | clean | signoff drc, lvs, routing, antenna |
| static IR drop | at most 3% per rail | 0.16% | 0.15% | signoff ir |
| power on the workload | at 137.5 MHz | 95.5 mW (clock 28.1, SRAMs 9.2) | 93.9 mW | signoff power |
| throughput, FIR latency | 68.75 Msym/s, 10 cycles | 68.776 Msym/s, 6 cycles | same | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | same | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | 24 of 30 | signoff mutants |
| gate-level simulation, equivalence, crossings, structure | proved or passing | pass | pass | signoff gatesim, equiv, rtl, crossings, structure |
| spare islands | every 30 um square of logic within 150 um, the tap loop, adders and APB registers within 100 um | **missed**: 70 islands, 3 squares near (1,050, 1,170) um farther than 150 um | 71, all reached | plan check |
| nets beside each free spare flop | clock, scan enable and core reset at most 7 loads | met | met, 426 of 426 | ECO slot report |
| reset and scan on the final netlist | every output known, every chain shifts | pass, chains of 829 (0 to 5), 825 and 123 | pass | own netlist simulations |
| size | about 32,000 cells | 66,399 placed (53,455 logic) | 66,288 | signoff size and placement |

Revision B:

| Target | Limit | signoff-08 | signoff-07 | Where from |
|---|---|---|---|---|
| clk_core and pclk setup, slow corner | as revision A | **missed, -0.009 ns**, u_accum.x_product_add[3] to the new u_accum.x_saturated | +0.039 ns | signoff slack |
| hold | as revision A | met, +0.016 ns | -0.044 ns | signoff slack |
| slew and capacitance | Liberty and SDC limits | **missed**: five RESET_B pins of new flops at up to 2.589 ns (limit 2.507), wire18968 drives 399 fF (limit 300) | met | signoff electrical |
| equivalence, frozen ports, pins, pin order, outline | proved, unchanged | pass | pass | signoff equiv, frozen |
| frozen clock tree and placement | unchanged but the ECO's six new clock sinks and the 120 cells its patch removes | pass | not checked | signoff frozen |
| cells added or moved by the ECO | at most 400 | 374 by the command's count, 379 by the ECO's | 390, 396 | signoff frozen and goals |
| parasitics, LVS, DRC, routing, IR | complete, clean | pass, IR 0.16%, 95.7 mW | pass | signoff |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Revision B's own checks in run signoff-08: the clock report, the
utilization rules, the reset simulation and the scan-shift simulation pass
(chains of 832, 829, 829, 829, 830, 829, 826 and 124 flops). The slot rule
fails on two scan-enable nets at 8 loads, beside spare islands 34 and 52,
which the ECO's new flops joined. The strict antenna check
passes, with 8 items between 200 and 220, as in revision A.

Closed in this pass:
- The four RTL faults at the tap swap, the tap readback, the window opening
  and EPOCH_LEN, in revision A's RTL and in both ECO patches, each with a
  test that fails before its mend (swapwait and tapread in the epochlen run,
  enablerun in the enable run, and the EPOCH_LEN words in the registers run).
- Revision B's hold miss of run signoff-07: with the clamp on 11 bits the
  APB write path has 1.15 ns in revision A at global route, and B meets hold.
- Revision B's sign-off keeps the clock tree and the placement, with the
  ECO's new clock sinks and removed cells as the only exceptions; the check
  passes. `make signoff-B` refuses an ECO whose exceptions differ from the
  committed list, which it did once in this run with the empty list.
- The specification's figures derived from the RTL: wait states, the
  write-to-core bound, the solver's time, the pclk range and the rest of
  the document items.

Open:
- Revision A: one SRAM address pin 20 ps over its slew limit, driven by a
  buf_2 through about 380 um of wire that the routed repair did not fix.
  The spare islands of run signoff-08 (70, three squares out of reach) are
  mended in the flow (98 islands at placement) but not routed. Both need
  revision A laid out again, and revisions B and C after it.
- Revision B: setup -0.009 ns into a new saturation flop, and the new flops
  overload the reset nets that they join (slew on five RESET_B pins and one
  wire buffer over 300 fF). The ECO picks reset nets by slot count alone and
  does not check their slew or capacitance afterwards.
- Revision C was not built in this run. Its metal stage now takes two spare
  flops, splits a target_valid inverter that the new synthesis shares with
  the solver, and puts the swap gate beside the swap request register, which
  took its setup from -1.242 ns to the ECO's -0.009 ns. It still leaves two
  nets over the antenna ratio (the delivered discard flag and a rerouted
  solver net), and jumpers on the guides did not remove them.
- Revision C's new discard window, from a waiting solve's start to its first
  target, has no test at the ports. OVERFLOW cannot rise while a swap waits
  for a stopped stream, so no port-level input reaches the case, and the
  bench rules refuse a forced internal state.
- Mutants: 24 of 30 on every level, with the three attempts of
  runs/mutants-01 to -03.
- Revision B's exact repeat on another machine: the cause is not found
  (runs/eco-04).
- Hand-off views were not built from run signoff-08's layouts.
- Size: 66,399 cells against the requirement's "about 32,000"; the locked
  limit allows 64,000 logic cells and passes (53,455 logic cells).

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy, pytest and
KLayout's module.

| Command | What it does |
|---|---|
| `make test` | model tests, `signoff --only lock,design,bench,coverage,mutants`, then revision B's unit bench with its fault and `signoff --only lock,design,bench,coverage` on revisions B and C |
| `make synth` | ORFS synthesis |
| `make floorplan` | floorplan, macro placement, pins, scan replacement and power grid |
| `make global` | global placement and scan stitching |
| `make place` | ties, spare islands, SRAM read buffers, reset and scan-enable trees with slots beside the spare flops, port buffers, repair, legal placement |
| `make cts` | clock trees, gate drivers, leaves split beside the spare flops, SRAM taps, setup and hold repair |
| `make grt` | antenna cells at the SRAM inputs that no tie cell drives, global route, repair in order, the detailed-route verdict |
| `make route` | fill and detailed route with antenna repair |
| `make repair` | up to three rounds of extraction, repair at three corners, buffers at macro inputs over their slew limit, at slow single-size drivers on failing paths and at overloaded nets, and incremental route on the routed database, kept while a round improves |
| `make final` | final database, DEF, netlist and SDC, with the supply check |
| `make gds` | the GDS, streamed by ORFS through KLayout |
| `make check` | cell counts (spares apart), density by region and the plan check with the spare islands |
| `make layout-reports` | clock report, ECO leaf slots with the nets beside every spare flop, and utilization (LAYOUT_DB, SPEF) |
| `make netlist-sims` | four-state reset simulation and scan-shift simulation (NETLIST) |
| `make antenna-check` | the strict antenna deck on the final GDS (ANTENNA_GDS) |
| `make check-fault`, `make layout-faults`, `make netlist-faults`, `make supply-faults`, `make antenna-fault` | the own checks on planted faults, each of which must fail |
| `make eco-src`, `make eco-synth`, `make eco-unit` | revision B's patched RTL and bench, its synthesis, its unit bench |
| `make eco-route eco-gds` | revision B's routed database and GDS from revision A's |
| `make metal-src`, `make metal-synth` | revision C's patched RTL and bench, after revision B's patches, and its synthesis |
| `make metal-route metal-gds` | revision C's routed database and GDS from revision B's, in metal and via layers only |
| `make handoff`, `make handoff-A`, `make handoff-B`, `make handoff-C` | hand-off views of all three revisions or one (build/handoff) |
| `make pin-table` | doc/pins.rst from the floorplan database |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | rebuilds the three revisions to GDS, judges each level with the sign-off command and its own checks as soon as it is built, writes runs/figures.rst, runs/figures-eco.rst and runs/figures-metal.rst |
| `make picture`, `make picture-routed` | the layout pictures |
| `make ci` | everything CI runs: test, check, the faults, early, and the netlist checks on the placed netlist |

The test command for CI is `make ci`, called by `.ci/run`. Results go under
`build/`, which is best a link to a folder under /var/cache. Each stage runs
again only when the content of its inputs changes.

Detailed routing starts only when global route meets its gate (no overflow,
hold met, setup within 2% of the period). To route a design that misses it,
give the reason in `ROUTE_DESPITE_GATE`; the route log and
`5_2_route_gate.txt` keep it. The release was routed without it.
