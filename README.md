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

The picture is revision A's routed design of release 1.0 (run signoff-03),
drawn by `make picture-routed` with Metal2 to Metal5 and the TopMetal1
straps. The placed picture is [doc/placed.png](doc/placed.png) from the
first pass.

## Status

Rumilly-EQ is **not signed off**. Release 1.0 (tag v1.0) holds revision A,
the routed design, and revision B, revision A after the overflow ECO. Both
were built to GDS from a clean checkout and judged by the sign-off command
in run signoff-03 (runs/signoff-03.rst). Revision A ends in SIGNOFF
OPEN, so every miss stands in signoff/pending: DRC, LVS, placement, routing, antennas, IR drop, hold,
equivalence, the bench and the gate-level simulation pass, and setup at the
slow corner misses by 0.27 ns on 4 of 12,351 endpoints, with a few slew,
capacitance and clock-slew pins over. Revision B ends in SIGNOFF
OPEN as well: the ECO added 298 cells and moved none (goal at most 400),
its netlist is proved equivalent to the patched RTL, the outline, pins and
ports are unchanged, and DRC, LVS, hold and the crossings pass, while setup
misses by 1.24 ns at the new overflow flag. Neither level is signed off.

The figures below come from run signoff-03. Its layouts were built in one
clean checkout in flow variant `base` with eight threads, by `make grt` and
`make gds` and then `make signoff` at commit 089abca, whose stages of
revision A were found up to date by their input checksums; later commits
change only records and documents. Global route missed the detailed-route
gate, and the route was started with `ROUTE_DESPITE_GATE` (runs/grt-02).

Five RTL changes followed RTL freeze (commit 19f991b), each with a
global-route report as its reason (doc/design_review.rst, FP5, FP6, FP9 and
FP10): the FIR's taps chosen a cycle ahead, the FIR's product stage in
groups of one multiplier, and the carry-propagate adders of the butterfly,
the accumulator and the solver mapped apart. FIR latency stays 6 cycles.
The outline has been fixed since freeze and the floorplan asserts it.

| Outline | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 2,295.36 | 1,546.02 | 3.549 |
| core | 2,259.84 | 1,508.22 | 3.408 |

The core holds 1.005 mm2 of SRAM. Cells and macros fill 58.2% of it in the routed design, which has 68,637 cells with 980,685 um2 of standard cells without fill.

Revision A:

| Target | Limit | signoff-03 (release) | signoff-02 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | -0.27 ns, 4 of 12,351 endpoints | -2.78 ns, 86 endpoints | signoff slack |
| setup, typical and fast corners | as above | +2.61 ns, +3.50 ns | +1.30 ns, +3.27 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.023 ns at the fast corner | -0.08 ns on 9 scan paths | signoff slack |
| recovery and removal | as setup and hold | met | met | signoff slack |
| shift mode setup | 40 ns | met, +20.5 ns at the slow corner | met | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.04 ns on extracted parasitics (0.46 ns at the fast corner) | 1.129 ns | clock report |
| clock-pin slew at typical | 150 ps | 161 ps on 1 of 5,847 pins | 250 ps on 43 pins | signoff clocks |
| leaves beside the ECO areas | at most 6 sinks | met, 346 and 211 free slots | 8 leaves at 8 sinks | ECO slot report |
| slew and capacitance, slow corner | Liberty and SDC limits | 4 SRAM input pins over in slew (0.71 ns against 0.595), 6 pins in capacitance (352 fF) | 57 and 3 pins | signoff electrical |
| buffer at every port | every switching port | met | met | signoff electrical |
| global-route overflow | none | none | none | runs/grt-02 |
| DRC, LVS, routing | clean | clean | clean | signoff drc, lvs, routing |
| antenna | clean | clean | clean | signoff antenna |
| static IR drop | at most 3% per rail | 0.15% | 0.40% | signoff ir |
| power on the workload | at 137.5 MHz | 92.7 mW (clock 25.9, SRAMs 8.7) | 94.8 mW | signoff power |
| throughput | at least 68.75 Msym/s | 68.775 Msym/s | 68.775 Msym/s | bench run test=workload |
| FIR latency | at most 10 cycles | 6 cycles | 6 cycles | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | same | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | 25 of 30 | signoff mutants |
| gate-level simulation, equivalence, crossings | proved or passing | pass | pass | signoff gatesim, equiv, rtl, crossings |
| die area | at most 3,548,673 um2 (locked goal) | 3,548,672 um2 | 3,548,672 um2 | signoff goals |
| size | about 32,000 cells | 68,637 placed (53,332 logic cells) | 68,362 | signoff size and placement |

Revision B:

| Target | Limit | signoff-03 (release) | signoff-02 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner | as revision A | -1.24 ns at the new overflow flag, 6 endpoints | -3.35 ns, 184 endpoints | signoff slack |
| hold | as revision A | met | -0.49 ns | signoff slack |
| STATUS clear crossing | bounded in the SDC | held_clear to read_clear bounded; crossings pass | timed as synchronous | signoff crossings, sdc |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | revision A's pins, and read_clear's input (3.4 ns), the flag's output (378 fF), one buffer at fanout 9 | two ECO cells at 58 and 17 loads | signoff electrical |
| clock-pin slew at typical | 150 ps | 262 ps on 2 of 5,850 pins (read_clear's) | 250 ps on 43 pins | signoff clocks |
| equivalence with the patched RTL's synthesis, and with the patched RTL | proved | pass | pass | signoff equiv, rtl |
| frozen ports, pins, pin order, outline | unchanged from revision A | pass | pass | signoff frozen |
| cells added or moved by the ECO | at most 400 | 298 added, 0 moved, 86 removed | 285 added, 0 moved | signoff frozen and goals |
| placement, routing, LVS, IR drop | legal, clean, at most 3% | pass, IR 0.15% | pass, 0.40% | signoff |
| DRC | clean | clean | clean | signoff drc |
| mutants | as revision A | 24 of 30 | 25 of 30 | signoff mutants |

Closed in this pass:
- Setup at the slow corner from -2.78 to -0.27 ns: the FIR's product stage
  in groups of one multiplier, and the accumulator's and solver's adders
  mapped apart as the butterfly's were (runs/grt-02).
- Hold at every corner and mode, on the routed repair's two rounds.
- Clock slew at typical from 43 pins to one: the tree builder's obstruction
  handling had put leaf drivers up to 350 um from their sinks (FP11).
- The ECO slot report passes: leaves beside the ECO areas are measured from
  cell outlines in the tree script too.
- The routed repair stage ran on this design for the first time: setup from
  -0.60 to -0.27 ns, hold from -0.034 to +0.029 ns, slew pins from 17 to 4,
  capacitance pins from 12 to 6.
- Revision B: the STATUS clear crossing is bounded in its own SDC
  (constraints/rumilly_eq_eco.sdc); the ECO limits the fanout of its new
  nets, puts delay cells on the flop inputs it drives, and its patch no
  longer depends on how synthesis groups the flag's hold term.
- Hand-off views of both revisions from the release checkout, with each
  corner's timing view written in a session of its own.
- CI from a fresh clone with an empty HOME passed in 17 minutes 48 seconds
  (commit 8b408aa).

Open:
- Setup at the slow corner, -0.27 ns on 4 endpoints of revision A: the
  butterfly's operand select through size-1 gates that the routed repair no
  longer resizes. Three attempts at the causes are recorded (runs/grt-02)
  and a repair round with every move read -0.31 ns (runs/signoff-03). Global
  route missed its gate (-0.41 ns, hold -0.08 ns) and was routed past it.
- Revision B: setup -1.24 ns at the new overflow flag, from the accumulator's
  products through the saturation terms; slew at read_clear's input
  (3.4 ns), capacitance at the flag's output (378 fF), fanout 9 on one
  repair buffer that the ECO gave a load, and clock slew at typical on
  read_clear's clock pin (262 ps). The ECO's own repair cannot touch the
  held cells (RSZ-3006, RSZ-3009, RSZ-0074); runs/eco-02.
- Slew at 4 SRAM inputs (0.71 ns against 0.595 ns) and capacitance at the
  tap loop's load flops (352 fF against 300 fF), both revisions.
- Clock-pin slew at typical on one pin of revision A (161 ps).
- Mutants: 24 of 30 (85% needed). A new survivor in the solver's product
  adder needs an exact check of the solver; the five older survivors are
  derived unreachable in runs/mutants-02.
- Size: 68,637 cells against the requirement's "about 32,000"; the locked
  limit allows 64,000 logic cells and passes (53,332 logic cells).
- Own checks: the utilization report fails on the pin-edge strip of
  u_cap_ram0 at 70.4% (revision A) and 70.9% (revision B) against 70%. The
  clock report, the ECO slot report, the four-state reset simulation and the
  scan-shift simulation pass on both final layouts.
- The release was built in one checkout in three make runs (runs/signoff-03
  says which), not in one uninterrupted `make signoff` from empty, and the
  own checks of revision B were run again by `make own-checks-eco` after a
  Makefile fault (runs/signoff-03).

Hand-off: `make handoff-A` and `make handoff-B` in the release checkout
built the 14 views of each revision (GDS, netlist, LEF, SPEF at three
corners, SDC for both modes, Liberty for each mode and corner, each corner
in a session of its own), and both passed their own check. The views are
not committed.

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
| `make grt` | antenna cells at the SRAM inputs, global route, repair in order, the detailed-route verdict |
| `make route` | fill and detailed route with antenna repair |
| `make repair` | up to two rounds of extraction, repair at three corners and incremental route on the routed database, kept while a round improves |
| `make final` | final database, DEF, netlist and SDC, with the supply check |
| `make gds` | the GDS, streamed by ORFS through KLayout |
| `make check` | cell counts, density by region and the plan check |
| `make layout-reports` | clock report, ECO leaf slots and utilization (LAYOUT_DB, SPEF) |
| `make netlist-sims` | four-state reset simulation and scan-shift simulation (NETLIST) |
| `make check-fault`, `make layout-faults`, `make netlist-faults`, `make supply-faults` | the own checks on planted faults, each of which must fail |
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
`5_2_route_gate.txt` keep it. The release of record was routed that way
(runs/grt-02).
