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

The picture is revision A's routed design of the release (run signoff-04),
drawn by `make picture-routed` with Metal2 to Metal5 and the TopMetal1
straps. The placed picture is [doc/placed.png](doc/placed.png) from the
first pass.

## Status

Rumilly-EQ is **not signed off**. Both revisions were built to GDS from one
clean checkout by one `make signoff` and judged by the sign-off command in
run signoff-04 (runs/signoff-04.rst). Both levels end in SIGNOFF OPEN on two
items, which stand in signoff/pending. The mutant check catches 24 of 30
mutants against the 85% it needs: five survivors are derived unreachable
(runs/mutants-02), and one stays within the specified precision at the
ports, where only a white-box check that the bench rules refuse could see
it (runs/mutants-03). The parasitics check finds one tie net whose route
reaches three antenna diodes without the extraction seeing it. Every timing,
electrical, clock, layout and power check passes on both revisions, setup
and hold at every corner and mode among them.

The figures below come from run signoff-04. Its layouts were built in one
clean checkout in flow variant `base` with eight threads by one
`make signoff`, started at commit 3bbeb90. While it ran, the checkout took
commits 028d40e and ea8864d, which change only records and the pending rows,
before the sign-off command started.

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
routed design, which has 67,204 cells with 966,193 um2 of standard cells
without fill.

Revision A:

| Target | Limit | signoff-04 (release) | signoff-03 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | met, +0.028 ns | -0.27 ns, 4 endpoints | signoff slack |
| setup, typical and fast corners | as above | +2.83 ns, +3.50 ns | +2.61 ns, +3.50 ns | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | met, +0.028 ns at the fast corner | met, +0.023 ns | signoff slack |
| recovery and removal | as setup and hold | met | met | signoff slack |
| shift mode setup | 40 ns | met, +20.5 ns at the slow corner | met | signoff slack |
| SRAM clock pins ahead of registers | 0.6 to 1.4 ns (plan) | 1.056 ns on extracted parasitics (0.476 ns at the fast corner) | 1.04 ns | clock report |
| clock-pin slew at typical | 150 ps | met, 141 ps | 161 ps on 1 pin | signoff clocks |
| leaves beside the ECO areas | at most 6 sinks | met, 344 and 179 free slots | met | ECO slot report |
| slew, capacitance, fanout | Liberty and SDC limits | met | 4 and 6 pins over | signoff electrical |
| buffer at every port | every switching port | met | met | signoff electrical |
| parasitics of every loaded net | complete | one tie net with 3 of 17 pins at 0 fF | complete | signoff parasitics |
| global-route overflow | none | none | none | runs/grt-03 |
| DRC, LVS, routing | clean | clean | clean | signoff drc, lvs, routing |
| antenna | clean | clean | clean | signoff antenna |
| static IR drop | at most 3% per rail | 0.14% | 0.15% | signoff ir |
| power on the workload | at 137.5 MHz | 91.2 mW (clock 25.3, SRAMs 8.7) | 92.7 mW | signoff power |
| throughput | at least 68.75 Msym/s | 68.775 Msym/s | 68.775 Msym/s | bench run test=workload |
| FIR latency | at most 10 cycles | 6 cycles | 6 cycles | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | same | signoff coverage |
| mutants | 85% of all, 70% in control | 24 of 30 (80%), control 100% | 24 of 30 | signoff mutants |
| gate-level simulation, equivalence, crossings | proved or passing | pass | pass | signoff gatesim, equiv, rtl, crossings |
| die area | at most 3,548,673 um2 (locked goal) | 3,548,672 um2 | 3,548,672 um2 | signoff goals |
| size | about 32,000 cells | 67,204 placed (53,319 logic cells) | 68,637 | signoff size and placement |

Revision B:

| Target | Limit | signoff-04 (release) | signoff-03 | Where from |
|---|---|---|---|---|
| clk_core setup, slow corner | as revision A | met, +0.029 ns | -1.24 ns at the overflow flag | signoff slack |
| hold | as revision A | met, +0.033 ns | met | signoff slack |
| STATUS clear crossing | bounded in the SDC | crossings pass | crossings pass | signoff crossings, sdc |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | met | read_clear's input, the flag's output, one fanout 9 | signoff electrical |
| clock-pin slew at typical | 150 ps | met, 141 ps | 262 ps on 2 pins | signoff clocks |
| parasitics of every loaded net | complete | revision A's tie net | complete | signoff parasitics |
| equivalence with the patched RTL's synthesis, and with the patched RTL | proved | pass | pass | signoff equiv, rtl |
| frozen ports, pins, pin order, outline | unchanged from revision A | pass | pass | signoff frozen |
| cells added or moved by the ECO | at most 400 | 382 | 298 | signoff frozen and goals |
| placement, routing, LVS, IR drop | legal, clean, at most 3% | pass, IR 0.14% | pass, 0.15% | signoff |
| DRC | clean | clean | clean | signoff drc |
| mutants | as revision A | 24 of 30 | 24 of 30 | signoff mutants |

Closed in this pass:
- Setup at the slow corner, both revisions: revision A from -0.27 to
  +0.028 ns, with four copies of the butterfly grant for the multiplier
  operands (runs/grt-03); global route now meets its gate (+0.050 ns,
  hold +0.049 ns) and the release was routed without an override.
- The routed repair kept a round that it had thrown away for one slew pin
  more, with margins of 25% and up to three rounds: slew and capacitance
  misses from 4 and 6 pins to none (runs/grt-03).
- Clock-pin slew at typical, both revisions (141 ps at worst).
- Revision B: the overflow flag sets from registered saturating writes a
  cycle later (-1.24 ns to met), the ECO's copies read ports and APB
  registers after revision A's buffers and hold cells, and its fanout,
  slew, capacitance and clock-slew misses are gone; 382 cells added against
  400 (runs/eco-03).
- The release is one uninterrupted `make signoff` from a clean checkout.
- CI from a fresh clone with an empty HOME passed in 17 minutes 55 seconds
  (commit e0e75c8).
- Own checks pass on both final layouts: the clock report, the ECO slot
  report, the utilization report (the u_cap_ram0 strip at 65.2%, from
  70.4%), the four-state reset simulation and the scan-shift simulation.

Open:
- Mutants: 24 of 30 (85% needed) on both levels. Five survivors are derived
  unreachable in runs/mutants-02. The stuck bit in the solver's product
  adder changes each part of G* by about 2^-17 of its value, within the
  2^-14 that the specification allows, and a checker inside the bench is
  refused by the sign-off command's bench rules (runs/mutants-03).
- Parasitics: the tie net scan_out_tie_share_189 reaches three antenna
  diodes beside u_fft_rx_ram0 by Via1 cuts that land on their pin shapes,
  and the extraction attaches no wire to those pins (0 fF); LVS passes.
  The flow puts diodes on tie-driven SRAM inputs, which need none; that was
  not changed in this pass (runs/signoff-04).
- Size: 67,204 cells against the requirement's "about 32,000"; the locked
  limit allows 64,000 logic cells and passes (53,319 logic cells).

Hand-off: `make handoff` in the release checkout, after the release run,
built the 14 views of each revision (GDS, netlist, LEF, SPEF at three
corners, SDC for both modes, Liberty for each mode and corner, each corner
in a session of its own), and both passed their own check. `make pin-table`
there gave doc/pins.rst unchanged. The views are not committed.

Tag v1.0 marks release 1.0 as judged in run signoff-03; tag v1.1 marks this
release.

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
| `make repair` | up to three rounds of extraction, repair at three corners and incremental route on the routed database, kept while a round improves |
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
`5_2_route_gate.txt` keep it. The release was routed without it.
