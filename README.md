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

The picture is revision A's routed design with its 98 spare islands (run signoff-10),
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
Rumilly-EQ is **not signed off**. All three revisions end in SIGNOFF OPEN,
with the mutants as their only open item, which stands in signoff/pending.
The RTL carries four mends: a solve's taps wait until the previous set has
been swapped into the FIR, TAP[i] reads the FIR's active set, a known run in
progress when adaptation is enabled opens its window, and EPOCH_LEN clamps
its field [10:0] alone. The bench has a test for each, which fails on the
RTL before the mend. Revision A with the mends and 98 spare islands,
revision B's ECO on it and revision C's metal stage on that were built from
an empty build folder and judged in run signoff-10 (runs/signoff-10.rst):

| Level | Revision | Verdict | What is open |
|---|---|---|---|
| rumilly_eq | A, with 98 islands of spares | SIGNOFF OPEN | mutants (pending) |
| rumilly_eq_eco | B, the overflow ECO | SIGNOFF OPEN | mutants (pending) |
| rumilly_eq_metal | C, the discard in metal alone | SIGNOFF OPEN | mutants (pending) |

The figures below come from run signoff-10, flow variant `base`, eight
threads for the layouts. Revision A was built and judged on the inputs of
commit 438f289, and revisions B and C were built and judged at 76d1233,
which changes only the ECO script. The commits after it change documents
and the text of a pending row, and no input of a stage. The run record lists
every make.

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

The core holds 1.005 mm2 of SRAM. Cells and macros fill 58.6% of it in
revision A, which has 66,951 placed cells (53,455 logic cells among them)
with 994,197 um2 of standard cells without fill.

Revision A is the same layout as in run signoff-09, with the same figures:

| Target | Limit | signoff-10 | Where from |
|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | met, +0.032 ns | signoff slack |
| setup, typical and fast corners | as above | +2.78 ns, +3.35 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.035 ns at the fast corner | signoff slack |
| shift mode setup | 40 ns | met, +20.5 ns at the slow corner | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.103 ns on extracted parasitics | clock report |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff electrical |
| parasitics of every loaded net | complete | complete | signoff parasitics |
| global-route overflow | none | none, setup +0.031 ns at the gate | route gate report |
| DRC, LVS, routing, antenna | clean | clean | signoff drc, lvs, routing, antenna |
| static IR drop | at most 3% per rail | 0.17% | signoff ir |
| power on the workload | at 137.5 MHz | 96.2 mW (clock 28.7, SRAMs 9.2) | signoff power |
| throughput, FIR latency | 68.75 Msym/s, 10 cycles | 68.776 Msym/s, 6 cycles | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | signoff mutants |
| gate-level simulation, equivalence, crossings, structure | proved or passing | pass | signoff gatesim, equiv, rtl, crossings, structure |
| spare islands | every 30 um square of logic within 150 um, the tap loop, adders and APB registers within 100 um | met, 98 islands | plan check |
| nets beside each free spare flop | clock, scan enable and core reset at most 7 loads | met, 196 free flops in 98 islands | ECO slot report |
| reset and scan on the final netlist | every output known, every chain shifts | pass, chains of 829 (0 to 5), 825 and 123 | own netlist simulations |
| strict antenna deck | ratio 220 at most | pass, 32 items between 200 and 200.5 | own antenna check |
| size | about 32,000 cells | 66,951 placed (53,455 logic) | signoff size and placement |

Revision B:

| Target | Limit | signoff-10 | signoff-09 | Where from |
|---|---|---|---|---|
| clk_core and pclk setup, slow corner | as revision A | met, +0.032 ns, revision A's butterfly path | **missed, -0.067 ns**, paddr[10] to u_apb_regs.lambda_value[7] | signoff slack |
| hold | as revision A | met, +0.035 ns | +0.035 ns | signoff slack |
| slew and capacitance | Liberty and SDC limits | met | met | signoff electrical |
| equivalence, frozen ports, pins, pin order, outline | proved, unchanged | pass | pass | signoff equiv, frozen |
| frozen clock tree and placement | unchanged but the ECO's six new clock sinks and the 120 cells its patch removes | pass | pass | signoff frozen |
| cells added or moved by the ECO | at most 400 | 392 by the command's count, 397 by the ECO's | 375, 380 | signoff goals, ECO record |
| parasitics, LVS, DRC, routing, IR | complete, clean | pass, IR 0.17%, 96.3 mW | pass | signoff |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Revision C:

| Target | Limit | signoff-10 | signoff-09 | Where from |
|---|---|---|---|---|
| setup, slow corner | as revision A | met, +0.031 ns, revision A's butterfly path | **missed, -0.067 ns**, revision B's path | signoff slack |
| hold | as revision A | met, +0.035 ns | +0.035 ns | signoff slack |
| slew and capacitance | Liberty and SDC limits | met | met | signoff electrical |
| base layers unchanged from revision B | no cell added, removed, moved or resized | pass | pass | signoff frozen |
| equivalence with the patched RTL | proved | pass | pass | signoff equiv |
| antenna, DRC, LVS, routing | clean | pass, IR 0.17%, 96.3 mW | pass | signoff |
| mutants | as revision A | 23 of 30 (76.7%), control 100% | 24 of 30 | signoff mutants |

Revision B's and revision C's own checks in run signoff-10: the clock
report, the ECO slot report (every net beside a free spare flop at most 7
loads), the utilization rules, the reset simulation and the scan-shift
simulation pass on both. Revision B's chains shift 832, 829, 829, 829, 829,
830, 826 and 124 flops, and revision C's the same with 831 on chain 3.
The strict antenna deck passes on both, with 32 items between 200 and 220
and none over, as on revision A.

Closed in this pass:
- Revision B's setup on the APB write decode: the ECO puts the new loads of
  every net with under 1 ns of setup slack before the patch behind a buffer
  beside its driver (20 nets in this run), and keeps the new flops' clock
  and reset pins on their nets. Revision B meets setup and hold with 392
  cells added or moved, and revision C, built on it, meets them too.
- Revision A was rebuilt from an empty build folder on another machine and
  came out the same as in run signoff-09, with every figure of its sign-off
  report and the same routed picture.
- Hand-off views of all three revisions were built from run signoff-10's
  layouts and passed their own check.

Open:
- Mutants: 24 of 30 on revisions A and B, with the three attempts of
  runs/mutants-01 to -03. Revision C has 23 of 30. Its added survivor removes
  the discard flop's capture of OVERFLOW between a solve's start and its
  first target (the next item).
- Revision C's new discard window, from a solve's start to its first target,
  has no test at the ports. OVERFLOW cannot rise while a swap waits for a
  stopped stream, the bench's saturated epochs raise the flag before their
  solve starts, and the bench rules refuse a forced internal state.
- Revision C: one delivery, discard_swap, still has a hop of 426 um, where
  the free spare buffer nearest the aim point lies in the destination's
  island. Its net meets the antenna rule.
- Revision B's ECO adds or moves 392 cells by the sign-off command's count,
  8 under its goal of 400, after the 20 isolation buffers.
- Revision B's exact repeat on another machine: the cause is not found
  (runs/eco-04).
- Size: 66,951 cells against the requirement's "about 32,000"; the locked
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
