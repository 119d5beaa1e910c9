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

![Placed layout: the FIR band on the west, six macro rows in two columns, the spine between them](doc/placed.png)

The picture is the placed design of run place-03 (commit 19f991b), drawn by
`make picture`: cell and macro outlines only.

## Status

The design is at the trial-netlist stage: the whole RTL at full size, all
twelve SRAMs, placed on the designed floorplan. Nothing is routed and nothing
is signed off. The figures below come from commit 19f991b unless a row says
otherwise.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| clk_core setup at the slow corner, placed | WNS no worse than -0.36 ns before routing | -0.05 ns (TNS -0.06 ns) | runs/place-03-retimed |
| clk_core setup after routing | 7.27 ns, 0.22 ns uncertainty, 5% derate | not routed yet | |
| hold at the fast corner | 0.05 ns uncertainty | -0.71 ns on ideal clocks, not repaired yet | runs/place-03-retimed |
| throughput | at least 68.75 Msym/s | 68.775 Msym/s | bench run test=workload |
| FIR latency | at most 10 cycles | 6 cycles | bench run test=workload |
| starting utilization | 52% | 51.9% at the floorplan | runs/place-03-retimed |
| size | about 32,000 cells as placed | 62,987 placed at NUM_TAPS = 12 (51,327 logic, 754 ties, 10,906 buffers) | runs/place-03-retimed |
| static IR drop | at most 3% per rail | not run yet | |
| port budgets, derates, uncertainty, crossings | the limits file | `signoff --early` passes lock, sdc, constrained and exceptions | make early |

Closed:
- Specification, interface specification and review table.
- Reference model with 75 tests, and the four generated bench cases.
- RTL of every unit, the wrappers and the top, with all twelve SRAMs.
- Testbench of eleven runs, all passing on the RTL (design and bench checks of `signoff`).
- Constraints for the func and shift modes.
- Flow through global placement with the plan check and the density report.

Open:
- The placed cell count is about twice the planned 32,000 even at the smallest
  tap count. The FIR, the butterfly and the solver each map to 1.6 to 2 times
  their estimates, and every flop is a scan flop with a reset.
- Mutants: 25 of 30 caught over all modules (85% needed) and 20 of 20 in
  control logic. The five survivors change no output by the reasoning in
  runs/mutants-01.rst, and the item stays in signoff/pending.
- Clock trees, scan stitching, hold repair, routing, GDS, power and IR drop,
  DRC and LVS, and the full sign-off run.
- The outline (core 2,262 by 1,508 um) follows the cell area at 52% until
  RTL freeze.
- The flow's supply check did not fail on a grid with straps removed
  (runs/flow-checks-01), and the unconstrained-endpoint check has not been
  tried on a bad input.

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`,
Verilator 5, and Python 3 with NumPy, pytest and KLayout's module.

| Command | What it does |
|---|---|
| `make test` | model tests, then `signoff --only lock,design,bench,mutants` |
| `make synth` | ORFS synthesis |
| `make floorplan` | floorplan, macro placement, pins, scan replacement and power grid |
| `make place` | global placement, repair, legal placement and placed timing |
| `make check` | cell counts, density by region and the plan check |
| `make check-fault` | the plan check on a database with a macro moved, which must fail |
| `make early` | `signoff --early` on the placed database |
| `make picture` | the layout picture above |
| `make ci` | everything CI runs: test, check, check-fault and early |

The test command for CI is `make ci`, called by `.ci/run`. Results go under
`build/`, which is best a link to a folder under /var/cache. Each stage runs
again only when the content of its inputs changes.
