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

The picture is revision A's routed design of release 1.2 (run signoff-05),
drawn by `make picture-routed` with Metal2 to Metal5 and the TopMetal1
straps. The placed picture is [doc/placed.png](doc/placed.png) from the
first pass.

## Status

Rumilly-EQ is **not signed off**. Both revisions were built to GDS from one
clean checkout by one `make signoff` and judged by the sign-off command in
run signoff-05 (runs/signoff-05.rst). Both levels end in SIGNOFF OPEN on one
item, the mutant check, which stands in signoff/pending. It catches 24 of 30
mutants against the 85% it needs: five survivors are derived unreachable
(runs/mutants-02), and one stays within the specified precision at the
ports, where only a white-box check that the bench rules refuse could see
it (runs/mutants-03). Three attempts on them are recorded (runs/mutants-01
to -03), and the design and the draw stay as they are. Every other check of
the command passes on both revisions, among them setup and hold at every
corner and mode, parasitics, electrical rules, clock slew, DRC, LVS, antenna
and IR drop, and so do all own checks.

The figures below come from run signoff-05. Its layouts were built in one
clean checkout in flow variant `base` with eight threads by one
`make signoff`, started at commit 99af2b2. During revision A's detailed
route the checkout took commit cd21d03, which adds the strict antenna check
to the own checks and changes no input of a stage.

Six RTL changes followed RTL freeze (commit 19f991b), each with a
global-route report as its reason (doc/design_review.rst, FP5, FP6, FP9,
FP10 and FP12): the FIR's taps chosen a cycle ahead, the FIR's product stage
in groups of one multiplier, the carry-propagate adders of the butterfly,
the accumulator and the solver mapped apart, and four copies of the
butterfly grant for the multiplier operands. FIR latency stays 6 cycles.
The outline has been fixed since freeze and the floorplan asserts it.

| Outline | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 2,295.36 | 1,546.02 | 3.549 |
| core | 2,259.84 | 1,508.22 | 3.408 |

The core holds 1.005 mm2 of SRAM. Cells and macros fill 57.8% of it in the
routed design, which has 64,632 cells with 951,647 um2 of standard cells
without fill.

Revision A:

| Target | Limit | signoff-05 (release 1.2) | signoff-04 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | met, +0.045 ns | +0.028 ns | signoff slack |
| setup, typical and fast corners | as above | +2.83 ns, +3.49 ns | +2.83 ns, +3.50 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.024 ns at the fast corner | +0.028 ns | signoff slack |
| recovery and removal | as setup and hold | met | met | signoff slack |
| shift mode setup | 40 ns | met, +20.6 ns at the slow corner | met | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.057 ns on extracted parasitics (0.477 ns at the fast corner) | 1.056 ns | clock report |
| clock-pin slew at typical | 150 ps | met, 141 ps | 141 ps | signoff clocks |
| leaves beside the ECO areas | at most 6 sinks | met, 344 and 179 free slots | met | ECO slot report |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | signoff electrical |
| buffer at every port | every switching port | met | met | signoff electrical |
| parasitics of every loaded net | complete | complete | one tie net with 3 of 17 pins at 0 fF | signoff parasitics |
| global-route overflow | none | none | none | route gate report |
| DRC, LVS, routing | clean | clean | clean | signoff drc, lvs, routing |
| antenna | clean | clean | clean | signoff antenna |
| antennas at the SRAM gates | ratio 200, up to 220 may stand for the strict deck | 200.5 on one logic gate | 203.3 (run by hand) | own antenna check |
| static IR drop | at most 3% per rail | 0.21% | 0.14% | signoff ir |
| power on the workload | at 137.5 MHz | 91.2 mW (clock 25.3, SRAMs 8.7) | 91.2 mW | signoff power |
| throughput | at least 68.75 Msym/s | 68.775 Msym/s | 68.775 Msym/s | bench run test=workload |
| FIR latency | at most 10 cycles | 6 cycles | 6 cycles | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | same | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | 24 of 30 | signoff mutants |
| gate-level simulation, equivalence, crossings | proved or passing | pass | pass | signoff gatesim, equiv, rtl, crossings |
| die area | at most 3,548,673 um2 (locked goal) | 3,548,672 um2 | 3,548,672 um2 | signoff goals |
| size | about 32,000 cells | 64,632 placed (53,319 logic cells) | 67,204 | signoff size and placement |

Revision B:

| Target | Limit | signoff-05 (release 1.2) | signoff-04 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner | as revision A | met, +0.045 ns | +0.029 ns | signoff slack |
| hold | as revision A | met, +0.025 ns | +0.033 ns | signoff slack |
| STATUS clear crossing | bounded in the SDC | crossings pass | crossings pass | signoff crossings, sdc |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | met | met | signoff electrical |
| clock-pin slew at typical | 150 ps | met, 141 ps | 141 ps | signoff clocks |
| parasitics of every loaded net | complete | complete | revision A's tie net | signoff parasitics |
| equivalence with the patched RTL's synthesis, and with the patched RTL | proved | pass | pass | signoff equiv, rtl |
| frozen ports, pins, pin order, outline | unchanged from revision A | pass | pass | signoff frozen |
| cells added or moved by the ECO | at most 400 | 381 | 382 | signoff frozen and goals |
| placement, routing, LVS, IR drop | legal, clean, at most 3% | pass, IR 0.21% | pass, 0.14% | signoff |
| DRC | clean | clean | clean | signoff drc |
| antennas at the SRAM gates | as revision A | 200.5 on one logic gate | not run | own antenna check |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Closed in this pass:
- Parasitics on both revisions. The diode step ahead of global route put a
  diode on every SRAM input, and three of them on the tie net
  scan_out_tie_share_189 were joined by Via1 cuts on their pin shapes, which
  the extraction did not see. Tie-driven SRAM inputs (2,494 of 3,156) now get
  none, since the tie cell's drain discharges the net (runs/signoff-05).
- A new own check runs a strict copy of the kit's antenna deck on the final
  GDS, which sees the gates inside the SRAMs that neither the router nor the
  sign-off command sees. It passes on both revisions (200.5 at worst, on one
  logic gate) and fails on a copy without diodes (runs/checks-03).
- Setup at the slow corner went from +0.028 to +0.045 ns on revision A and
  from +0.029 to +0.045 ns on revision B, with the same repair.
- The release is one uninterrupted `make signoff` from a clean checkout,
  and the hand-off views of both revisions were built and checked.
- CI from a fresh clone of commit cda5c8d with an empty HOME passed in
  14 minutes.

Closed in earlier passes (runs/signoff-04, runs/grt-03, runs/eco-03):
setup and hold at every corner, slew, capacitance and fanout, clock-pin
slew, the ECO's saturating-write timing and its 400-cell bound, and the
utilization strip.

Open:
- Mutants: 24 of 30 (85% needed) on both levels. Five survivors are derived
  unreachable in runs/mutants-02. The stuck bit in the solver's product
  adder changes each part of G* by about 2^-17 of its value, within the
  2^-14 that the specification allows, and a checker inside the bench is
  refused by the sign-off command's bench rules (runs/mutants-03).
- Size: 64,632 cells against the requirement's "about 32,000"; the locked
  limit allows 64,000 logic cells and passes (53,319 logic cells).
- The strict antenna check's allowance of 220 comes from the sign-off
  command's notes on closing, not from the kit's rule of 200, and one logic
  gate reads 200.5 against it.

Hand-off: `make handoff` in the release checkout, after run signoff-05,
built the 14 views of each revision (GDS, netlist, LEF, SPEF at three
corners, SDC for both modes, Liberty for each mode and corner, each corner
in a session of its own), and both passed their own check. `make pin-table`
there gave doc/pins.rst unchanged. The views are not committed.

Tag v1.0 marks release 1.0 as judged in run signoff-03, tag v1.1 the
release of run signoff-04, and tag v1.2 this release (run signoff-05).

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy, pytest and
KLayout's module.

| Command | What it does |
|---|---|
| `make test` | model tests, `signoff --only lock,design,bench,coverage,mutants`, then revision B's unit bench with its fault and `signoff --only lock,design,bench,coverage` on revision B |
| `make synth` | ORFS synthesis |
| `make floorplan` | floorplan, macro placement, pins, scan replacement and power grid |
| `make global` | global placement and scan stitching |
| `make place` | ties, SRAM read buffers, reset and scan-enable trees, port buffers, repair, legal placement |
| `make cts` | clock trees, gate drivers, SRAM taps, setup and hold repair |
| `make grt` | antenna cells at the SRAM inputs that no tie cell drives, global route, repair in order, the detailed-route verdict |
| `make route` | fill and detailed route with antenna repair |
| `make repair` | up to three rounds of extraction, repair at three corners and incremental route on the routed database, kept while a round improves |
| `make final` | final database, DEF, netlist and SDC, with the supply check |
| `make gds` | the GDS, streamed by ORFS through KLayout |
| `make check` | cell counts, density by region and the plan check |
| `make layout-reports` | clock report, ECO leaf slots and utilization (LAYOUT_DB, SPEF) |
| `make netlist-sims` | four-state reset simulation and scan-shift simulation (NETLIST) |
| `make antenna-check` | the strict antenna deck on the final GDS (ANTENNA_GDS) |
| `make check-fault`, `make layout-faults`, `make netlist-faults`, `make supply-faults`, `make antenna-fault` | the own checks on planted faults, each of which must fail |
| `make eco-src`, `make eco-synth`, `make eco-unit` | revision B's patched RTL and bench, its synthesis, its unit bench |
| `make -f Makefile -f flow/eco_flow.mk eco-route eco-gds` | revision B's routed database and GDS from revision A's |
| `make handoff`, `make handoff-A`, `make handoff-B` | hand-off views of both revisions or one (build/handoff) |
| `make pin-table` | doc/pins.rst from the floorplan database |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | rebuilds both revisions to GDS, judges both levels side by side with the sign-off command, runs the own checks on both, writes runs/figures.rst and runs/figures-eco.rst |
| `make picture`, `make picture-routed` | the layout pictures |
| `make ci` | everything CI runs: test, check, the faults, early, and the netlist checks on the placed netlist |

The test command for CI is `make ci`, called by `.ci/run`. Results go under
`build/`, which is best a link to a folder under /var/cache. Each stage runs
again only when the content of its inputs changes.

Detailed routing starts only when global route meets its gate (no overflow,
hold met, setup within 2% of the period). To route a design that misses it,
give the reason in `ROUTE_DESPITE_GATE`; the route log and
`5_2_route_gate.txt` keep it. The release was routed without it.
