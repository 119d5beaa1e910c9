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

The picture is the routed design of run signoff-01 (commit 8c18d27),
drawn by `make picture-routed` with Metal2 to Metal5 and the TopMetal1 straps.
The placed picture of the same run is [doc/placed.png](doc/placed.png).

## Status

The design has made its first full pass: scan stitched, clock trees built,
routed to GDS and run through the whole sign-off in both modes. That whole
run ended in SIGNOFF FAIL, because its misses were not listed yet and pprot
was not yet allowed as an unread input. Every miss now stands in
`signoff/pending` with its figure and class, and the failed checks rerun with
`--only` on the same layout are all open on their rows, with structure
passing. Nothing is signed off.

The figures below come from run signoff-01, whose layout was built from
commit 8c18d27 (runs/signoff-01.rst, runs/figures.rst), unless a row says
otherwise.

RTL freeze is declared at commit 19f991b, the last change to `rtl/`. This
pass asked for no RTL change, since its misses lie in the flow's repair and
in the clock tree (runs/signoff-01). Later RTL changes need a reason from a report, a
review finding or a failing test. The outline was sized from the cell area
at 52% utilization and stays as it is.

| Outline | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| die | 2,295.36 | 1,546.02 | 3.549 |
| core | 2,259.84 | 1,508.22 | 3.408 |

The core holds 1.005 mm2 of SRAM and was sized from 51.9% utilization at the
floorplan (cells and macros over the core, plan 52%). After the clock trees
and repair it is at 56.8%, with standard cells at 40.3% of the area that the
macros and their keep-outs leave free (run signoff-01).

| Target | Limit | Measured | Where from |
|---|---|---|---|
| clk_core setup, slow corner, func | 7.27 ns, 0.22 ns uncertainty, 5% derate | -9.77 ns, 703 of 11,381 endpoints | signoff slack |
| setup, typical corner, func | as above | -2.34 ns, 27 endpoints | signoff slack |
| hold, every corner and mode | 0.05 ns uncertainty on clk_core, 0.6 ns on pclk | -0.51 ns (slow), -0.33 ns (typical, fast) | signoff slack |
| recovery, slow corner | as setup | -1.99 ns on the core reset tree | signoff slack |
| shift mode setup | 40 ns | met at every corner | signoff slack |
| SRAM clock pins ahead of registers | about 1 ns (plan) | 0.40 ns at the slow corner, extracted (0.65 ns on placement parasitics) | clock report |
| clock fanout | 8 (Liberty) | at most 8 | clock report |
| free leaf slots beside the ECO areas | leaves within 50 um carry at most 6 sinks | 186 slots north, 62 south | ECO slot report |
| clock-pin slew at typical | 150 ps | 776 ps on 67 of 5,362 pins | signoff clocks |
| slew and capacitance | Liberty and SDC limits | 377 pins over in slew, 118 in capacitance at the slow corner | signoff electrical |
| global-route overflow | none | none | runs/signoff-01 |
| DRC, LVS, routing | clean | DRC, LVS and the router's check clean | signoff drc, lvs, routing |
| antenna | clean | one clock net at ratio 259 against 200 | signoff antenna |
| static IR drop | at most 3% per rail, fed at the TopMetal1 pins | 0.42% VDD, 0.51% VSS | signoff ir |
| power | on the workload at 137.5 MHz | 93.4 mW (clock 26.7, SRAMs 8.8, leakage 0.015) | signoff power |
| throughput | at least 68.75 Msym/s | 68.775 Msym/s | bench run test=workload |
| FIR latency | at most 10 cycles | 6 cycles | bench run test=workload |
| coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 20 of 20 | signoff mutants |
| gate-level simulation | every run on the synthesised and final netlists | pass | signoff gatesim |
| equivalence, RTL against netlist, crossings | proved | pass | signoff equiv, rtl, crossings |
| size | about 32,000 cells | 70,135 placed and routed (51,327 logic cells in synthesis) | signoff size and placement |

The design is flat, so flat timing across a hierarchy and the levels check
have nothing to judge.

Closed:
- Specification, interface specification and review table, with results for
  DR5, DR6, DR7, DR9 and DR12 from the first full pass.
- Reference model with 78 tests, and the five generated bench cases.
- RTL of every unit, the wrappers and the top, with all twelve SRAMs.
- Testbench of eleven runs, all passing on the RTL, with 98.8% of lines and
  98.4% of branches covered (the coverage check runs in CI).
- Constraints for the func and shift modes, and a flow SDC that leaves the
  scan controls free so that shift paths get hold repair.
- Flow from RTL to GDS: synthesis, floorplan, placement with scan stitched
  into eight chains, clock trees with the SRAMs fed early and free leaf slots
  beside the ECO areas, global and detailed routing, antenna repair, fill and
  GDS.
- Own checks, each seen to fail on a planted fault: the plan check, the clock
  report, the ECO leaf slots, utilization, the four-state reset simulation and
  the scan-shift simulation.

Open:
- Timing of the routed design (signoff/pending): setup -9.77 ns at the slow
  corner on the APB readback multiplexer, whose long nets went unbuffered
  after antenna repair, then the FIR's reduction tree and the solver's
  divider; hold -0.51 ns into SRAM data inputs and -0.33 ns on scan paths;
  recovery -1.99 ns on the core's reset tree. Timing repair on routed
  parasitics made things worse and was taken out of this pass, and no ECO
  has been run on the routed database yet.
- Electrical (signoff/pending): slew on the same readback nets, and SRAM read
  outputs loaded past their 64 fF by the antenna cells beside every gate they
  drive.
- Clock trees: clock-pin slew of 776 ps at typical on 67 pins (limit
  150 ps), and a spread of 1.1 ns across the core by place. The SRAM clock
  pins arrive 0.40 ns ahead of the registers on extracted parasitics
  against the plan's 1 ns, and the clock report fails that rule
  (an own row in signoff/pending).
- Antenna: one clock leaf net at a ratio of 259 against 200, left after three
  rounds of repair.
- Mutants: 25 of 30 caught over all modules (85% needed) and 20 of 20 in
  control logic. The five survivors change no output by reasoning and by
  side-by-side runs (runs/mutants-01.rst), not by proof.
- Size: the placed count is about twice the planned 32,000 cells, and the
  locked limits file allows 64,000 where the requirement says about 32,000.
- The flow's supply check did not fail on a grid with straps removed
  (runs/flow-checks-01).
- The own clock report reads one set of parasitics (the slow corner's) for
  both corners, and the netlist simulations are zero-delay apart from a
  100 ps register output delay. The utilization report reads 0.0% for both
  ECO areas on the final database (32.5% and 18.6% after the tree), which
  is not understood yet.

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`,
KLayout, Verilator 5, Icarus Verilog, and Python 3 with NumPy, pytest and
KLayout's module.

| Command | What it does |
|---|---|
| `make test` | model tests, then `signoff --only lock,design,bench,coverage,mutants` |
| `make synth` | ORFS synthesis |
| `make floorplan` | floorplan, macro placement, pins, scan replacement and power grid |
| `make place` | global placement, scan stitching, ties, repair, legal placement |
| `make cts` | clock trees, the SRAM clock branch, setup and hold repair |
| `make grt` | antenna cells at the SRAMs, global route, electrical and antenna repair |
| `make route` | fill and detailed route with antenna repair |
| `make final` | final database, DEF, netlist and SDC |
| `make gds` | the GDS, streamed by ORFS through KLayout |
| `make check` | cell counts, density by region and the plan check |
| `make layout-reports` | clock report, ECO leaf slots and utilization (LAYOUT_DB, SPEF) |
| `make netlist-sims` | four-state reset simulation and scan-shift simulation (NETLIST) |
| `make check-fault`, `make layout-faults`, `make netlist-faults` | the own checks on planted faults, each of which must fail |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the own checks, writes runs/figures.rst |
| `make picture`, `make picture-routed` | the layout pictures |
| `make ci` | everything CI runs: test, check, the faults, early, and the netlist checks on the placed netlist |

The test command for CI is `make ci`, called by `.ci/run`. Results go under
`build/`, which is best a link to a folder under /var/cache. Each stage runs
again only when the content of its inputs changes.
