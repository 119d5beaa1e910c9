Rumilly-EQ design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below names the failing case,
its severity, the fix taken into the design plan, and the test or run that
covers it. A result stays open until that test or run has been made on the
design as it stands, and then names the run.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 30 22 12

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR1
     - Carrier phase summed across windows. A 5 kHz offset turns the phase
       0.67 rad between pilot windows, and H comes out about 6.5 times too
       small.
     - serious
     - Capture sums r = Σ y·x* while filling, a CORDIC makes a unit phasor,
       and the reference is rotated by it at FFT stage 0.
     - model test ``test_offset``; bench run ``test=offset``
     - pass: taps within 4 LSB of the model (8 allowed), commit 8307b6e
   * - DR2
     - Solver stalls accumulation. Holding the butterfly for the whole solve
       drops about half the windows at EPOCH_LEN = 4.
     - serious
     - The per-bin pass runs on the solver's own multiplier and reciprocal
       unit, only the inverse FFT takes the butterfly, and the open epoch
       extends until the solver is free.
     - bench runs ``test=workload`` (arrived, accepted, dropped) and
       ``test=windows`` at EPOCH_LEN = 1 (extension count)
     - pass: 22 arrived, 21 accepted, 1 dropped in the workload;
       extensions 0 to 3 during a solve, commit 8307b6e
   * - DR3
     - Raised-cosine pulse inverted with the channel. A flat transponder
       leaves 12.6 to 23.4 dB of signal to ISI.
     - serious
     - The solver divides H by R(k) where R(k) ≥ 1 and sets
       G = 1/(1 + λ) elsewhere.
     - model test of the flat case; bench run ``test=flat``
     - pass: taps equal the model's, within 6 LSB of a unit
       impulse scaled by 1/(1 + λ), commit 8307b6e
   * - DR4
     - ENABLE taken only at an epoch start, so a disable can still move the
       taps up to 22 ms later, and a disabled core never sees ENABLE again.
     - serious
     - ENABLE acts at once (at the latest at the next window boundary),
       clearing it discards the open epoch and a running solve, and STATUS
       shows HALTED.
     - bench run ``test=enable``
     - pass: no tap update after the disable, taps unchanged while
       halted, commit 8307b6e
   * - DR5
     - Accumulator rows do not fit beside the spine as first drawn.
     - serious
     - acc_x in the west column and acc_p in the east, with a straight spine
       of about 200 um.
     - floorplan check in CI; global-route overflow in the first full
       pass
     - pass: global route ends with no overflow in run signoff-01, after
       eight extra iterations that clear the west end of the north channel
       with Metal2 and Metal3 at 0.5 and 0.4 of their tracks
   * - DR6
     - FIR band over-full at 80% once scan and repairs are in.
     - serious
     - The tap loop and APB move to the channels' west ends and the band
       widens to about 440 um.
     - per-region density report of the placed design
     - pass: FIR band 47.0% after the tree and hold repair, run
       signoff-01 (42.8% placed in run place-02)
   * - DR7
     - SRAM pin-edge strips over-full, and SRAM hold underestimated.
     - serious
     - Strips 25 um deep, SRAM clocks about 1 ns early, shared ties, and a
       hold cell budgeted for every used address and data pin.
     - strip density at placement; hold at slow and fast in the first
       full pass
     - strips pass: at most 53.1% after the tree and hold repair (limit
       65%), run signoff-01. SRAM clocks arrive ahead of the registers'
       mean by 0.65 ns on placement parasitics and 0.40 ns on extracted
       ones at the slow corner, short of the 1 ns planned (open).
       Hold fails by 0.51 ns at the slow corner into SRAM data inputs,
       92 endpoints, with no hold repair on routed parasitics
   * - DR8
     - Clock handshakes lose their place under one domain's reset.
     - serious
     - Four-phase handshakes through eq_sync, each half reset in its own
       domain, the core pulls its configuration, and the core's reset state
       drives PSLVERR.
     - bench runs ``test=corereset`` and ``test=apbreset``
     - pass, commit 8307b6e
   * - DR9
     - No free clock-leaf slot for the ECO's flops under the fanout limit
       of 8.
     - serious for the ECO
     - Leaves within 50 um of the ECO areas carry at most six sinks, checked
       by a script after the tree is built.
     - free-slot report of the first full pass
     - pass: leaves of six everywhere; 72 leaves within 50 um of the north
       area with 186 free slots (88 on free-running clk_core) and 31 beside
       the south area with 62, run signoff-01
   * - DR10
     - Sizing by placed cells counts ties.
     - minor
     - Ties are shared up to the fanout limit, and ties and buffers are
       reported beside the placed count.
     - cell-count record of the first synthesis and placement
     - done: runs place-01 (16 taps) and place-02 (12 taps)
       report ties and buffers beside the count
   * - DR11
     - The first APB access after presetn can hang when its setup phase
       was not seen.
     - minor
     - pready is low in reset, and a transfer starts whenever psel is high
       and none is in progress.
     - bench run ``test=apbstart``
     - pass, commit 8307b6e
   * - DR12
     - Unused APB inputs fail the structure check.
     - minor
     - Every APB4 input is used or listed as unread with its reason.
     - structure check of the first full pass
     - pass: the whole run signoff-01 failed the structure check on pprot,
       which is now listed under [[allow]] with its reason, and the
       structure check then passes (``--only structure``)

Findings of the second review
-----------------------------

These cases were found by a second reading of the plan and the
requirements. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 30 22 12

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - SR1
     - In-band R(k) is 2, not 1. The even T/2 samples of the pulse are
       1, 0, 0, so R(k) + R(k + 128) = 2, and dividing by 1 gives G = 0.5
       in band against 1 out of band. Symbols would leave at half amplitude
       with band-edge ripple.
     - serious
     - R(k) = 2 in band with the roll-off scaled alike, and the received
       amplitude of a unit reference point stated (128 + 128j).
     - model test of the flat case; bench run ``test=flat``
     - pass, commit 8307b6e
   * - SR2
     - A core reset during an APB read can return mixed data without
       PSLVERR, because the held register clears while pclk samples it and
       the reset state takes two pclk edges to arrive.
     - serious
     - Held data registers have no reset, and each domain's internal reset
       lasts at least four pclk periods.
     - bench run ``test=corereset``
     - pass, commit 8307b6e
   * - SR3
     - Clearing ENABLE leaves the running solve and captured windows
       undefined, so a swap can fall between two tap reads and a fresh epoch
       can hold windows from before the disable.
     - serious
     - Clearing ENABLE cancels the solve and any pending tap update and
       discards every captured window; STATUS.HALTED shows completion.
     - bench run ``test=enable``
     - pass, commit 8307b6e
   * - SR4
     - The centre tap is undefined for an even tap count, and a mismatch
       between the tap loop and the solver shifts symbols by T/2.
     - serious
     - The centre index is NUM_TAPS/2 for every allowed count. It holds lag
       0 in the solver and the reset taps and multiplies the smp_sym sample.
     - bench run ``test=fir``; model tests at 12, 16 and 20 taps
     - pass, commit 8307b6e

Findings of the first full pass
-------------------------------

These came from the runs of the first full pass (run signoff-01), not from
a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 30 22 12

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - FP1
     - scan_out is unknown after reset in functional use. Five of the eight
       chains end on datapath flops without reset.
     - serious
     - Each scan_out is the chain's end gated by scan_mode, so it is low
       while scan_mode is low.
     - four-state reset simulation of the netlist
     - pass on the placed and final netlists, run signoff-01
   * - FP2
     - The registers of clk_core see the clock 1.1 ns apart by place: about
       2.1 ns in the middle of the core and 2.8 to 3.0 ns in the south-east
       corner, whatever the tree builder's settings (runs/cts-01).
     - serious
     - open
     - clock report and the slack check
     - open: setup and hold misses of run signoff-01 include paths between
       early and late regions
   * - FP3
     - The readback multiplexer into held_read_value spans the core, and
       after antenna repair two of its gates drive 0.37 and 0.42 pF.
     - serious
     - The cause was antenna repair, not missing buffers: its diode
       legalization treated the partial blockages as hard and pushed the
       readback cells out of the north ECO area by up to 400 um
       (runs/grt-01). The blockages are lifted around every repair_antennas.
     - slack and electrical checks
     - see the sign-off record of this pass
   * - FP4
     - Antenna cells beside every gate that an SRAM drives load the SRAM
       read outputs past their 64 fF limit.
     - serious
     - Each SRAM output drives one buffer in its pin-edge strip; diodes stay
       only at the SRAM inputs (placement and global route, commit 1395e6c).
     - electrical check
     - see the sign-off record of this pass

Findings of the closure pass
----------------------------

These came from the runs that followed the first pass.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 30 22 12

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - FP5
     - ORFS's ABC scripts give the mapper no required time, so area recovery
       relaxes every path to the longest one. The butterfly's 41-bit
       carry-propagate adders came out as 40-level carry chains (-0.74 ns at
       global route), and a required time did not help, since the chains
       meet it in ABC's model without wires (runs/place-04-abc).
     - serious
     - The two adders are a kept module that ABC maps alone (RTL change,
       commit 8deea4e).
     - slack check
     - butterfly paths out of the worst forty at placement
   * - FP6
     - The FIR's worst path began with mid_symbol's fanout tree (0.6 ns) and
       the tap multiplexer ahead of every multiplier.
     - serious
     - The taps each multiplier uses are flops loaded a cycle ahead from the
       next mid_symbol and the next active set; latency stays 6 (RTL change,
       commit 8deea4e).
     - bench runs, slack check
     - bench passes; placement WNS +0.02 ns. The FIR's reduction still sets
       WNS at global route (runs/route-02)
   * - FP7
     - Timing-driven global placement buffers the core reset for fanout
       alone, in strings that no timing repair sees (recovery -1.99 ns in
       the first pass).
     - serious
     - The core and APB resets and scan_en get location trees after global
       placement (flow/fanout_tree.tcl).
     - slack check (recovery)
     - +3.1 ns at placement, +3.2 ns at global route
   * - FP8
     - The grid check passed with the Metal5 straps over an SRAM removed,
       because the vias to TopMetal1 still fed the SRAM's pins
       (runs/checks-02).
     - minor
     - flow/supply_check.tcl also counts the straps over each SRAM; faults
       for an unfed SRAM, missing straps and an unconnected pin.
     - make supply-faults, in CI
     - each fault fails as it should

   * - FP9
     - The same flat mapping made the accumulator's three 32-bit
       read-modify-write adders and the solver's multiplier accumulate into
       carry chains of 36 to 40 levels, the worst paths at global route once
       the FIR was faster (-0.77 and -0.29 ns, runs/grt-02).
     - serious
     - Both are eq_fast_adder instances (RTL changes, commits 77ab63a and
       40a6036); revision B saturates from the wrapped sums.
     - bench, slack check
     - bench passes; neither is among the worst paths at global route
       (runs/grt-02)
   * - FP10
     - Groups of two FIR multipliers reduce 24 Booth rows in seven adder
       levels, the worst routed paths of signoff-02 (-2.78 ns).
     - serious
     - One multiplier a group, five levels (RTL change, commit b4563ec);
       latency stays 6.
     - bench, slack check
     - bench passes; global route -0.149 ns on one weak driver
       (runs/grt-02)
   * - FP11
     - The tree builder's obstruction handling put 336 of 790 leaf drivers
       more than 100 um from their sinks, up to 350 um across a macro row,
       the cause of signoff-02's clock slew at typical.
     - serious
     - The tree is built with -no_obstruction_aware, and the legalizer
       places those drivers beside the macro's edge (commit 9d645a4).
     - signoff clocks
     - 6 clock pins over 150 ps on placement parasitics, from 265
       (runs/grt-02); see the sign-off record for extracted figures
   * - FP12
     - The butterfly grant selects about 150 bits of the butterfly's input
       bus, and its buffer tree took 1.7 ns of signoff-03's worst path
       (-0.27 ns), ahead of two size-1 cells on long wires.
     - serious
     - The four multiplier operands each select from a register of their
       own that follows the grant (RTL change, commit 651ea5b).
     - bench, slack check
     - bench passes; global route +0.050 ns, routed repair +0.028 ns
       (runs/grt-03)
   * - FP13
     - The routed repair judged a round on slew and capacitance counts
       apart, and threw away a round that took setup from -1.32 to -0.05 ns
       for one slew pin more.
     - serious
     - One count of both, with margins of 25% and up to three rounds
       (commit 55da4b4).
     - routed repair report
     - round 2 kept, clean (runs/grt-03)
   * - FP14
     - The ECO's copies read the port and register nets ahead of revision
       A's input buffers and hold cells, so every APB path they rebuilt
       missed pclk's 0.6 ns hold uncertainty, and the ECO's hold repair put
       86 cells on them, past the 400-cell bound with the patch's own.
       The overflow flag gathered three lanes' terms across the die in one
       cycle (-1.24 ns).
     - serious
     - Copies read the nets after those cells; the flag sets from
       registered terms a cycle later, with the clear delayed to match
       (commit 5ca95d5).
     - ECO report, signoff frozen and slack
     - see runs/eco-03
   * - FP15
     - The diode step before global route put a diode on every SRAM input,
       tie-driven ones too. On one shared tie net the router joined three
       of them by Via1 cuts on their pin shapes alone, and the extraction
       left those pins without parasitics (run signoff-04).
     - serious
     - Tie-driven SRAM inputs get no diode, since the tie cell's drain
       discharges the net (commit 2bc7400). A strict antenna deck on the
       final GDS joins the own checks (commit cd21d03).
     - signoff parasitics, own antenna check
     - both pass on both revisions (runs/signoff-05, runs/checks-03)

Findings of the spare-cell review
---------------------------------

These came from the one review of the plan's section on spare cells and
revision C.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 30 22 12

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - SC1
     - An island's spares have about 32 inputs, so one tie-high and one
       tie-low would drive 16 or more loads each against the fanout limit
       of 8.
     - serious
     - Each island has five ties for its 33 inputs, at most eight loads
       each (flow/spares.tcl). The plan check's spare_ties rule counts them.
     - signoff electrical on revisions A, B and C, plan check
     - electrical passes on revisions A, B and C, and the plan check finds no tie over eight loads (runs/signoff-07)
   * - SC2
     - The solver starts on the saturated bank as the epoch closes, and its
       first target comes 95 to 116 us later. A rule keyed to the flag at
       the first target lets the saturated solution through when software
       clears the flag in between.
     - serious
     - A discard flop cleared at the solver's start, set by the flag in any
       cycle before the first target and held through the targets (doc/plan.rst,
       Revision C).
     - bench run test=discard of revision C (a saturation in the last window,
       cleared before the first target), which fails on revision B's RTL
     - passes on revision C with the swap gate at the register input (runs/metal-02, runs/signoff-07), and failed on revision B's RTL (runs/metal-01)
   * - SC3
     - Clock leaves, scan_en and the core reset are buffered in groups of
       eight, so a spare flop makes a ninth load, and a metal-only change
       cannot add a buffer. The islands had no delay cell for hold.
     - serious
     - The reset and scan-enable trees give seven loads to every group that
       may be the nearest to a spare flop, the clock stage splits every full
       leaf near one, and each island has a delay cell (runs/spares-01).
     - ECO slot report on revision A, electrical and hold of revision C
     - the slot report meets all 426 nets on revision A once the clock stage splits leaves until none beside a spare flop is full. Revision C's flop found its slots and passes electrical. Revision B's new flops take four slots beside islands 33 and 52, and revisions B and C miss hold by 0.044 ns on a path of revision B's (runs/signoff-07)
   * - SC4
     - The usual dont_touch on spares stops the tree builder on a flop
       (ODB-0370).
     - minor
     - dont_touch on spare gates and ties only. The spare flops stay free and
       on no clock net.
     - clock tree stage of revision A with the spares in, plan check
     - the tree stage ran with 142 free spare flops, and the plan check finds dont_touch on gates and ties only (runs/signoff-07)
