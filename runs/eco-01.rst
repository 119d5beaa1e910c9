Overflow ECO, first run of the script on the tree database
==========================================================

The overflow ECO (eco/rtl.patch) is a script on revision A's database:
flow/eco.tcl with its helpers flow/eco_steps.tcl, flow/eco_patch.py and
flow/eco_logic.py, run by `make -f Makefile -f eco/eco.mk -f flow/eco_flow.mk
eco-route`. Revision A had no routed database when this run was made, so the
script ran on a copy of the tree database 4_cts.odb (same registers and
names). On an unrouted input it stops after global route and a repair on
global-route parasitics, so detailed routing, antennas, extraction and the
router's DRC count are not covered here.
The check run was started as the make rule starts it, with ECO_INPUT naming
the copy and RESULTS_DIR and REPORTS_DIR a scratch folder, since an unrouted
run writes no 6_final files.

What changed
------------

The two synthesized netlists are compared register by register. Each is cut
at its registers, ports, SRAM pins and clock gates, and every cut point is
compared by structural hashing, then by simulation on 4,096 random words,
and the APB and accumulator points by a Yosys SAT proof on a miter of the
two cones. Random words alone missed every APB change, because a STATUS
write needs one address in a thousand, so those points are always proved.

=====================================  =====  ======================
Register                               Bits   Change
=====================================  =====  ======================
u_accum.x0_write_data                  64     saturation
u_accum.p0_write_data                  32     saturation
u_apb_regs.prdata                      32     STATUS write fetches
u_apb_regs.apb_state[1], [2]           2      STATUS write fetches
u_apb_regs.pready, pslverr             2      STATUS write fetches
u_apb_regs.held_read_value[8]          1      STATUS.OVERFLOW
u_accum.overflow                       1      new, clk_core
u_apb_regs.read_clear                  1      new, clk_core
u_apb_regs.held_clear                  1      new, pclk
=====================================  =====  ======================

The comparison ends with::

    points: 97 different, 16957 equal, 9 gate only, 238 proved, 2020 simulated, 36 unproved

where the 36 unproved are the APB registers above, refuted by SAT.

The patch
---------

The write data keep revision A's adders. Only the sum's bit 31 is late, so
the saturation terms are formed from the operand signs and the first-window
flag and meet bit 31 in one gate. Each lane has one a21o (cross-spectrum) or
or2 (power) per bit, a mux2 on the sign bit, and the set and clear terms
repeated once per eight bits behind two buffers on bit 31, so no new net
drives more than eight loads. Each lane also gives the flag an active-low
saturating-write term, and one nand4 joins the three with the flag's hold
term, which is copied from the new netlist. The flag flop is placed beside
the accumulator, so that its long wire is the output to the readback.

The APB registers get the new netlist's cones, copied from the first net
that has no equal in the database. A database net is reused when its
simulated word matches, and every reuse is then proved by SAT. A refuted
reuse is banned and the patch is built again::

    Patch build 1: 62 nets reused, 36 of them refuted
    Patch build 2: 92 nets reused, 26 of them refuted
    Patch build 3: 8 nets reused, 4 of them refuted
    Patch build 4: 12 nets reused, 4 of them refuted
    Patch build 5: 2 nets reused, 0 of them refuted
    Cells added: 292, cells removed: 120, pins moved: 136

The 120 removed cells are revision A's APB gates that lost all loads. The
new flops are sdfrbpq_1 with the names that the ECO synthesis gives them::

    u_accum.overflow$_DFFE_PN0P_ joins leaf clkbuf_leaf_562_clk_core_regs_part17 (...), 4 sinks before, 198 um away
    u_accum.overflow$_DFFE_PN0P_ joins chain 0 ahead of u_accum.x0_write_data[31]$_DFF_P_ (position 706)
    u_apb_regs.held_clear$_DFFE_PP_ joins leaf clkbuf_5_4__f_pclk (...), 4 sinks before, 12 um away
    u_apb_regs.held_clear$_DFFE_PP_ joins chain 7 ahead of u_apb_regs.read_request$_DFFE_PN0P_ (position 50)
    u_apb_regs.read_clear$_DFFE_PN0P_ joins leaf clkbuf_leaf_144_clk_core_regs (...), 4 sinks before, 68 um away
    u_apb_regs.read_clear$_DFFE_PN0P_ joins chain 6 ahead of u_apb_regs.held_read_value[13]$_DFFE_PP_ (position 684)

Every leaf that took a flop has five sinks after the ECO. tb/netlist/scan_chains.py
traces all eight chains of the patched netlist (750, 749, 749, 749, 749, 749,
746 and 124 flops, 5,365 scan flops, no fault). The flag's leaf is 198 um
away because the leaves beside it already carry more than six sinks.

Checks of the patched netlist
-----------------------------

The script writes the patched netlist and checks it against the ECO
synthesis before any placement. Every point that the patch touched and every
APB and accumulator point is proved, and every other point is structurally
unchanged from the input database and agrees in simulation::

    points touched by the patch: 142
    points: 16957 equal, 8 ignored, 341 proved, 2051 unchanged

The 8 ignored points are scan_out, which the RTL ties low. The check failed
as it should on a copy with one saturation gate's set input tied low
(`make ... eco-check-fault`)::

    different  next:u_accum.x0_write_data[0]$_DFF_P_

Placement and timing
--------------------

With every existing cell locked, the detailed placer moved only the new
cells (largest move 115 um, 121 um after repair), and no existing cell
moved. Timing is at the
slow corner, on parasitics from global route. The revision A figures come
from the same database routed globally with the flow's layer adjustments.

=============================  ===========  ===========  ===========
Figure                         Revision A   After patch  After repair
=============================  ===========  ===========  ===========
setup WNS (ns)                 -1.282       -3.702       -3.362
setup TNS (ns)                 -135.17      -284.93      -301.98
hold WNS (ns)                  -0.039       -0.973       -0.222
write data setup (ns)          -0.497       -1.850       -1.706
APB register setup (ns)        -0.339       +0.169       -1.367
cells added or moved           0            292          339
=============================  ===========  ===========  ===========

The worst endpoints after repair are the flag (u_accum.overflow D,
-3.26 ns), the write data (-1.71 ns) and the new prdata cones (-1.37 ns on
pclk). A first version that buffered the set and clear terms and built the
flag in five gates after bit 31 ended at -3.89 ns, with the flag at -3.86 ns.

What failed or went unchecked
-----------------------------

- Repair on global-route parasitics stops on EST-0104 (inconsistent
  parasitics state), so it ran on placement parasitics. repair_design then
  stopped on RSZ-3006 at u_accum.x_first_add, whose other loads are held by
  dont_touch, and repair_timing -hold stopped on RSZ-3009 after 47 buffers.
  Hold stays at -0.222 ns and setup got worse on pclk.
- The flag and the write data miss setup by 1.7 to 3.3 ns. A restructured
  adder with an early carry out of bit 31 was not tried.
- Cells added or moved reach 339 of 400 before antenna diodes and the routed
  repair, which add more.
- Detailed route, antenna repair, fill, extraction with the OpenRCX rules and
  the router's DRC count ran on no routed database, and the GDS was not
  streamed.
- 2,051 points rest on simulation and on being unchanged from the input
  database, not on a proof against revision B. The sign-off equiv check was
  not run.

Routed run on revision A
------------------------

The script then ran on revision A's final database of run signoff-02 (a
copy taken before the final stage's fill of the strips), with the netlists
flattened first, since the butterfly's adders are now a kept module in both
syntheses (``flow/eco_flatten.tcl``). Two faults stopped the first tries and
are fixed in the committed script: extraction in the ECO's own session left
wires the router could not read (the same DRT-1010 as the routed repair), so
it extracts in a session of its own; and an environment list was quoted for
a shell in Tcl's exec. It ran with ``ECO_REPAIR=0``, which leaves out the
timing repair of the new cells and its second incremental route, to fit the
time left. The tool's own lines:

::

   before: setup -2.785 ns, TNS -41.23 ns, hold -0.081 ns, write data setup -0.208 ns, APB outputs setup 0.377 ns
   u_accum.overflow$_DFFE_PN0P_ joins leaf clkbuf_leaf_562_clk_core_regs_part20 (clknet_leaf_562_clk_core_regs_part20), 4 sinks before, 180 um away
   u_apb_regs.held_clear$_DFFE_PP_ joins leaf clkbuf_5_0_0_pclk (clknet_5_0_0_pclk), 4 sinks before, 21 um away
   u_apb_regs.read_clear$_DFFE_PN0P_ joins leaf clkbuf_7_46_0_clk_core_regs (clknet_7_46_0_clk_core_regs), 5 sinks before, 85 um away
   cells added 285, removed 128, resized 0, moved 0 (added or moved 285)
   nets rerouted: 587
   after routing: setup -3.350 ns, TNS -159.52 ns, hold -0.489 ns, write data setup -1.634 ns, APB outputs setup 0.014 ns
   cells added 111443, removed 128, resized 0, moved 0 (added or moved 111443)
   antenna nets 0, router DRC violations 0

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted)
     - Revision A
     - Revision B
   * - setup WNS
     - -2.785 ns
     - -3.350 ns
   * - setup TNS
     - -41.2 ns
     - -159.5 ns
   * - hold WNS
     - -0.081 ns
     - -0.489 ns
   * - accumulator write data setup
     - -0.208 ns
     - -1.634 ns
   * - router DRC, antenna nets
     - 0, 0
     - 0, 0

The patch stays within the bound: 285 cells added and none moved, which is
also what the sign-off's frozen check counts (the 400-cell goal passes in
run signoff-02). The script's own final count (111,443) includes the fill it
removes before the patch and places again, and should leave fill out. The new cells' paths miss setup by
up to 1.6 ns and hold by 0.49 ns, since their repair was left out. The final
stage's fill of the strips and the removal of the partial blockages were
then applied to revision B's database as to revision A's.
