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

The picture is revision A's routed design with its spare islands (run signoff-07),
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
Rumilly-EQ is **not signed off**. Run signoff-07 (runs/signoff-07.rst) built
all three revisions to GDS in one clean checkout and judged each level with
the sign-off command:

| Level | Revision | Verdict | What is open |
|---|---|---|---|
| rumilly_eq | A, with 71 islands of spares | SIGNOFF OPEN | mutants (pending) |
| rumilly_eq_eco | B, the overflow ECO | SIGNOFF FAIL | hold -0.044 ns at the fast corner on pstrb[1] to u_apb_regs.held_clear, and mutants |
| rumilly_eq_metal | C, the discard in metal alone | SIGNOFF FAIL | the same hold path, inherited from revision B, and mutants |

Revision A is closed again with the spares in, to the same sign-off as
release 1.2: every check of the command passes but the mutants, and all
its own checks pass, the slot rule beside every spare flop among them.
Revision B's ECO now meets setup, where runs/signoff-06 missed by 0.256 ns
(runs/eco-05): the patch's new loads on revision A's tight APB nets go
behind buffers of their own. It misses hold on one new flop by 0.044 ns,
since its delay cells were judged on placement parasitics. The stage now
repeats that step on its extracted parasitics, which a replay on this run's
revision B showed to close hold (+0.027 ns, setup +0.038 ns, 397 cells),
but that change (ef0e729) came after the run. Revision C's swap gate now
sits at the tap loop's swap request register input (runs/metal-02), and
its metal change adds no timing miss of its own.

The figures below come from run signoff-07, whose last make ran at commit
2c3dd15, flow variant `base`, eight threads. Revision A's stages were built
by an earlier make of the same checkout at ffa5ef8, whose changes to A's
inputs are none; the run record lists the three makes.

Six RTL changes followed RTL freeze (commit 19f991b), each with a
global-route report as its reason (doc/design_review.rst, FP5, FP6, FP9,
FP10 and FP12). FIR latency stays 6 cycles. The outline has been fixed
since freeze and the floorplan asserts it.

| Outline | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 2,295.36 | 1,546.02 | 3.549 |
| core | 2,259.84 | 1,508.22 | 3.408 |

The core holds 1.005 mm2 of SRAM. Cells and macros fill 58.2% of it in
revision A, which has 66,288 placed cells (53,319 logic cells and 1,349
spare cells among them) with 978,508 um2 of standard cells without fill.

Revision A:

| Target | Limit | signoff-07 | signoff-06 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | met, +0.038 ns | +0.018 ns | signoff slack |
| setup, typical and fast corners | as above | +2.80 ns, +3.50 ns | +2.81 ns, +3.50 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.029 ns at the fast corner | +0.019 ns | signoff slack |
| shift mode setup | 40 ns | met, +20.1 ns at the slow corner | +20.1 ns | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.027 ns on extracted parasitics | 1.027 ns | clock report |
| clock-pin slew at typical | 150 ps | met, 131 ps | 138 ps | signoff clocks |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | signoff electrical |
| parasitics of every loaded net | complete | complete | complete | signoff parasitics |
| global-route overflow | none | none, setup -0.042 ns at the gate | same | route gate report |
| DRC, LVS, routing, antenna | clean | clean | clean | signoff drc, lvs, routing, antenna |
| antennas at the SRAM gates | ratio 200, up to 220 may stand for the strict deck | 200.4 on one logic gate at (90.4, 786.7) um, 12 items, none over 220 | no item over 200 | own antenna check |
| static IR drop | at most 3% per rail | 0.15% | 0.15% | signoff ir |
| power on the workload | at 137.5 MHz | 93.9 mW (clock 27.9, SRAMs 8.7) | 93.9 mW | signoff power |
| throughput, FIR latency | 68.75 Msym/s, 10 cycles | 68.775 Msym/s, 6 cycles | same | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | same | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | 24 of 30 | signoff mutants |
| gate-level simulation, equivalence, crossings | proved or passing | pass | pass | signoff gatesim, equiv, rtl, crossings |
| spare islands | every 30 um square of logic within 150 um, the tap loop, adders and APB registers within 100 um | 71 islands, all reached | same | plan check |
| ties of the spares | at most 8 loads, at least 4 an island | 5 an island, at most 8 | same | plan check, signoff electrical |
| nets beside each free spare flop | clock, scan enable and core reset at most 7 loads | met, 426 of 426 | 425 of 426 | ECO slot report |
| size | about 32,000 cells | 66,288 placed (53,319 logic) | 66,287 | signoff size and placement |

Revision B:

| Target | Limit | signoff-07 | signoff-06 | Where from |
|---|---|---|---|---|
| clk_core and pclk setup, slow corner | as revision A | met, +0.039 ns | -0.256 ns | signoff slack |
| hold | as revision A | **missed, -0.044 ns** at the fast corner, one endpoint | +0.019 ns | signoff slack |
| equivalence, frozen ports, pins, pin order, outline | proved, unchanged | pass | pass | signoff equiv, frozen |
| cells added or moved by the ECO | at most 400 | 390 by the command's count, 396 by the ECO's | 379 | signoff frozen and goals |
| spares used or moved | none | none: the ECO locks every cell it did not add, and the slot report counts 142 free spare flops | none | ECO stage, ECO slot report |
| nets beside each free spare flop | clock, scan enable and core reset at most 7 loads | **four nets at 8**, beside islands 33 and 52 | five | ECO slot report |
| parasitics, electrical, LVS, DRC, routing, IR | complete, clean | pass, IR 0.15%, 94.0 mW | pass | signoff |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Revision C:

| Target | Limit | signoff-07 | signoff-06 | Where from |
|---|---|---|---|---|
| base layers, ports, pins, pin order, outline, TopMetal1 | unchanged from revision B | pass, no cell added, removed, moved or resized | pass | signoff frozen |
| setup, slow corner | as revision A | met, +0.038 ns | -0.736 ns | signoff slack |
| hold | as revision A | **missed, -0.044 ns**, revision B's path | +0.019 ns | signoff slack |
| equivalence with the twice-patched RTL's synthesis | proved | pass, and gate-level simulation passes (24 of 24) | pass | signoff equiv, rtl, gatesim |
| bench, with the discard run | pass | pass, 16 of 16 runs | pass | signoff bench |
| DRC, LVS, antenna, IR | clean | pass, IR 0.15%, 94.0 mW | pass | signoff drc, lvs, antenna, ir |
| scan chains through the discard flop | every chain shifts | pass, chain 5 has 821 flops with the discard flop, 820 in revision B | pass | own scan check |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Closed in this pass:
- The spare flop whose clock leaf was full (runs/signoff-06): the clock
  stage now searches for full leaves beside the spare flops again after
  each round of splits, and every leaf near one keeps seven loads for the
  SRAM taps too. All 426 nets beside the free spare flops have a slot.
- Revision B's setup miss on the APB write path: the patch's decode copies
  loaded paddr's input buffer on a path with 0.074 ns in revision A. New
  loads on such nets go behind a buffer of their own (runs/eco-05).
- Revision B's hold step: the resizer's hold repair stops at once on a held
  port (RSZ-3009), which explains the many delay cells of runs/eco-04. Our
  delay cells now go where the hold path has setup slack to give.
- Revision C's setup miss: the swap gate moved from the swap request
  register's output, on a path with 0.15 ns, to its input, with about
  3.9 ns (runs/metal-02). The RTL patch and doc/plan.rst say so.
- A clean `make signoff` stopped at once on a missing rule for the flat
  netlist that revision B compares; that rule is in.
- The supply check is now also seen to fail on a core rail cut off from
  the straps (`make supply-faults`).
- From the previous pass: spare cells in revision A (runs/spares-01),
  revision C's function, patch, bench runs and level, `make handoff` for
  all three revisions, and the findings of the release 1.2 read.

Open:
- Revisions B and C miss hold by 0.044 ns on pstrb[1] to
  u_apb_regs.held_clear in run signoff-07. The ECO's step that repeats the
  delay cells on extracted parasitics (ef0e729) closed it in a replay on
  that run's revision B (setup +0.038 ns, hold +0.027 ns). Run as part of a
  whole ECO in a scratch checkout on the same revision A, it met hold
  (+0.027 ns) but its route left the APB write path at -0.050 ns by the
  stage's own figure. Revision A has only 0.074 ns on that path, with seven
  hold delay cells on it, and any route change among the APB inputs can
  take that (runs/eco-05).
- Revision B's new flops take the free scan-enable and reset slots beside
  spare islands 33 and 52, so its slot report fails on four nets. Revision
  A leaves free slots on those trees only beside the spare flops; the ECO
  would need buffers of its own for them, and it already uses 396 or 397
  of its 400 cells.
- Mutants: 24 of 30 on every level, with the three attempts of
  runs/mutants-01 to -03. Revision C adds a survivor that no test can reach,
  the swap gate, which never acts.
- Revision B's exact repeat on another machine: the cause is not found
  (runs/eco-04).
- 71 islands against the architecture's estimate of 40 to 60, since the
  channels are 234 um tall.
- The strict antenna check's allowance of 220 comes from the sign-off
  command's notes. A rule that would put diodes on logic nets near 200 is
  described in runs/checks-03 and was not built.
- Size: 66,288 cells against the requirement's "about 32,000"; the locked
  limit allows 64,000 logic cells and passes (53,319 logic cells).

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
| `make repair` | up to three rounds of extraction, repair at three corners and incremental route on the routed database, kept while a round improves |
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
