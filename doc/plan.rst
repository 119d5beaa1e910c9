Rumilly-EQ design plan
======================

Rumilly-EQ is the adaptive equalizer of one carrier channel in a DVB-S2X
gateway demodulator. It takes T/2 samples from the matched filter, learns the
transponder's group delay and amplitude ripple from the known symbols of
headers and pilot blocks, and hands equalized symbols to carrier recovery. It
is one flat block in IHP SG13G2 clocked at 137.5 MHz, with twelve SRAM
macros. The architecture planned about 32,000 standard cells, and at
NUM_TAPS = 12 the design has about 53,000 logic cells, 66,300 placed cells
in all with the spare cells in (the Size section gives the placed counts of
the first pass). This document is the specification.
What is seen at the ports and registers is in the interface specification.

Data flow
---------

The FIR path runs every cycle. Samples enter a delay line, ``NUM_TAPS``
complex taps at T/2 spacing are applied by ``NUM_TAPS/2`` complex
multipliers, and one symbol leaves every second cycle. Everything else runs
at window and epoch rate and only ever changes the taps.

A window is 256 consecutive valid samples. Capture writes them into one of
two capture buffers and sums the phase of the known symbols. The shared
butterfly transforms the received window and then the rotated reference
window, and forms the cross-spectrum and reference power of every bin, which
the accumulator adds into the bank of the open epoch. When an epoch closes,
the solver reads the closed bank, forms the regularized inverse of the
channel bin by bin on its own multiplier and reciprocal unit, and runs one
inverse FFT on the butterfly. The tap loop moves each tap toward the new
solution and the FIR swaps the new set in between two symbols.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - Memories
   * - eq_fir
     - delay line, active and shadow taps, complex multipliers, adder tree,
       rounding to 12 bits, tap readback
     - none
   * - eq_tap_loop
     - tap state, step update, shadow load, swap request
     - none
   * - eq_capture
     - window open and fill, phase sum and CORDIC, feeds FFT stage 0
     - u_cap_ram0, u_cap_ram1
   * - eq_butterfly
     - pipelined complex multiply and add/subtract, shared by the transforms
       and the cross-spectrum
     - none
   * - eq_fft
     - stage and address sequencing, bank mapping, twiddle table,
       cross-spectrum pass
     - u_fft_rx_ram0/1, u_fft_ref_ram0/1
   * - eq_accum
     - per-bin read-modify-write, bank select
     - u_acc_x_ram0/1, u_acc_p_ram0/1
   * - eq_solver
     - per-bin response and inverse, inverse FFT sequencing, tap window
     - u_sol_h_ram, u_sol_g_ram
   * - eq_sched
     - butterfly arbitration, epoch counting, enable and restart handling,
       status counters
     - none
   * - eq_apb_regs
     - APB4 slave, register file, crossings to clk_core, readback
     - none

The wrappers are eq_sram_2p_256x32, eq_sram_1p_256x64, eq_sram_1p_256x32,
eq_sram_1p_256x48, eq_clock_gate (sg13g2_slgcp_1), eq_sync (two flops) and
eq_reset_sync. The top is rumilly_eq. All twelve SRAM wrappers are
instantiated in the top under the names above, and each unit reaches its
memories through ports.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit value
   * - received sample y (smp_i, smp_q)
     - signed 10 bit
     - a unit reference point is received as 128 + 128j (see below)
   * - reference point x
     - smp_ref[0] gives the sign of I, smp_ref[1] of Q (0 is +1, 1 is -1)
     - x = (±1) + j(±1)
   * - tap
     - signed 16 bit I and Q
     - 1.0 = 8192 (2^13)
   * - output symbol (sym_i, sym_q)
     - signed 12 bit
     - 4 times the input sample under a unit tap
   * - FFT working word
     - signed 16 bit I and Q
     - see Transform
   * - butterfly data
     - signed 24 bit I and Q
     - forward data is sign-extended from 16 bit
   * - twiddle
     - signed 16 bit I and Q
     - 1.0 = 16384 (2^14)
   * - cross-spectrum C, reference power P
     - signed 32 bit I and Q, unsigned 32 bit
     - product >>> 6, see Accumulator
   * - inverse G* in sol_g
     - signed 24 bit I and Q
     - 1.0 = 2^18, each part clamped to ±2^22
   * - regularization λ
     - unsigned 16 bit
     - 1.0 = 2^16

The received amplitude that corresponds to a unit reference point is fixed
by the solver's scaling. A transponder with unit gain, a matched filter whose
raised-cosine pulse peaks at 128 per part, and a reference point of 1 + j
give a received sample of 128 + 128j at the symbol instant. With that input
the solver finds H(k) = 1 in band, so a flat transponder gives taps of a unit
impulse scaled by 1/(1 + λ).

FIR
---

The taps are indexed 0 to ``NUM_TAPS - 1``, tap 0 applied to the newest
sample. The centre index is ``c = NUM_TAPS/2`` for every allowed tap count
(6, 7, 8, 9 and 10 for 12, 14, 16, 18 and 20 taps). Tap c holds lag 0: it
multiplies the smp_sym sample of the symbol being formed, and the reset taps
are a unit impulse there (tap c = 8192 + 0j, all others zero). The solver
keeps lags ``-c`` to ``c - 1`` in the same order, so tap i holds lag i - c.

A symbol is formed when the sample c places after its smp_sym sample
arrives. When c is even that completing sample is the smp_sym sample of a
later symbol, and when c is odd it is the second sample of a later pair.
The symbol is::

    z = Σ_{i=0}^{NUM_TAPS-1} tap[i] · y[n - i]

over complex values, exact, where y[n] is the completing sample. The output
is ``sym = sat12((z + 2^10) >>> 11)`` for each part, where ``>>>`` is an
arithmetic shift and sat12 clamps to -2048 and 2047. The delay line holds
valid samples only and is cleared by the core reset, so the first symbols
after a reset see zeros in the older places.

Multiplier m (0 to ``NUM_TAPS/2 - 1``) forms tap 2m + 1 with the sample
before the completing one and tap 2m with the completing one, so each
multiplier serves two taps over two cycles. Gaps in smp_valid are allowed:
partial sums wait for the completing sample.

Latency is counted from the clock edge at which the completing sample is
present on the input pins to the edge at which the symbol is present on the
output pins. It is 6 cycles against the specification's limit of 10: the
input flop, the Booth rows and their carry-save reduction, the carry-save sum
over the multipliers, the sum over the two samples with its full add,
saturation, and the output flop. The Rumilly-EQ architecture budgeted 8 (section Timing); the two spare
cycles are not spent on delay flops.

The FIR keeps shadow taps, loaded one tap a cycle by the tap loop. On a swap
request the active taps are replaced by the shadow set at the first symbol
boundary, so every symbol is formed from one set only. The shadow taps are
never loaded while a swap waits, because the solver holds its targets until
the tap loop is idle (see Solver). The active taps are also what the TAP[i]
registers read.

Capture
-------

A window opens on a known run's first symbol, a sample with smp_sym and
smp_known high whose previous smp_sym sample had smp_known low. Capture keeps
that previous smp_known in a flag. The core reset clears the flag, and it is
held low while ENABLE is low and while the schedule's flush is high, which
includes the cycle after ENABLE rises. No window arrives in that cycle either.
A known run in progress when adaptation is enabled, or after a core reset,
therefore opens its window at the first smp_sym sample taken with adaptation
enabled, the first after flush has fallen. If adaptation is enabled, no window
is filling and a capture buffer is free, the window opens and counts as
accepted. If both buffers are full, the window counts as dropped and no window
opens until the next run starts. Every window that finds adaptation enabled
and no window filling counts as arrived, so arrived equals accepted plus
dropped.

The window holds that sample and the next 255 valid samples. Each word holds
the received sample and the reference point, which is x where smp_sym and
smp_known are both high and zero elsewhere. The capture word is
``{9'b0, known, ref[1:0], y_q[9:0], y_i[9:0]}``.

While the window fills, capture sums r = Σ y · x* over it. With x = xr + j xi
this is r_i = Σ (y_i·xr + y_q·xi) and r_q = Σ (y_q·xr − y_i·xi), additions
only, in 20-bit registers. When the window is full, a CORDIC of 16 steps
turns r into a unit phasor u of magnitude 8192 (bit-exact recipe):

1. x0 = r_i, y0 = r_q in 22-bit signed registers. If r_i < 0, negate both and
   start the phasor at (ux, uy) = (−4975, 0), else at (4975, 0).
2. For i = 0 to 15: d = +1 if y ≥ 0, else −1. Then x ← x + d·(y >>> i),
   y ← y − d·(x >>> i), ux ← ux − d·(uy >>> i), uy ← uy + d·(ux >>> i), all
   four from the values before the step. The phasor registers are 16-bit
   signed.

FFT stage 0 reads two capture words a cycle (ports A and B). For the
received transform a word gives (y_i << 5, y_q << 5). For the reference
transform it gives x·u = (xr·ux − xi·uy, xr·uy + xi·ux), again additions
only, or zero where the word holds no reference point.

Transform
---------

The 256-point FFT is radix-2 decimation in time with bit-reversed input and
natural-order output. Stage s (0 to 7) pairs positions p and p + 2^s with
bit s of p clear. Its twiddle is W = e^{−2πi·t/256} with
t = (p mod 2^s)·2^(7−s), read from a table of 128 entries,
w_re = round(16384·cos(2πt/256)) and w_im = round(−16384·sin(2πt/256)).
Each butterfly computes, exactly::

    v = b · W
    a' = (a·2^14 + v + 2^14) >>> 15
    b' = (a·2^14 − v + 2^14) >>> 15

so every stage halves and the transform is DFT/256. Inputs bounded by
23,170 in magnitude can never overflow 16 bits.

Stage 0 reads capture samples n and n + 128, which sit at positions
2·bitrev7(n) and 2·bitrev7(n) + 1 (bitrev7 reverses seven bits), so its W is
1 and it writes the working banks directly. The working banks of one transform
are a pair of two-port 256x32 SRAMs. Position p lives in bank parity(p) (the
XOR of its eight bits) at address p, so the two positions of any butterfly
always lie in different banks. Each bank is read on port A and written on
port B. A stage issues one butterfly a cycle and waits for the pipeline to
drain before the next stage starts, about 1,100 cycles a transform.

The received window is transformed in fft_rx0/1 and the reference window in
fft_ref0/1. Then the cross-spectrum pass reads bin k (position k) of both and
issues two butterfly cycles: the product Y·X* (b = Y, W = conj(X)) and then
``|X|²`` (b = X, W = conj(X)). Both products go to the accumulator as
``product >>> 6``, truncated to 32 bits. One window takes about 2,750
butterfly cycles.

Accumulator
-----------

There are two banks, each of one acc_x (cross-spectrum, 32-bit I and Q) and
one acc_p (reference power, 32 bits) single-port SRAM, addressed by bin. The
open epoch accumulates in one bank while the solver reads the other. A bank
reads bin k in one cycle and writes the sum three cycles later, so reads fall
in even and writes in odd cycles of its own rhythm, and a single-port bank
does one read-modify-write every two cycles. No bin repeats within a window,
so there is no read-after-write hazard. The first window of an epoch writes
its products instead of adding, so nothing depends on the contents before
reset. In this revision the sums wrap in 32 bits.

Solver
------

The solver starts when an epoch closes and reads the closed bank bin by bin.
For bin k it forms::

    H = C · w(k) / P,   G* = H / (|H|² + λ)

where w(k) = 2/R(k) and R(k) is the raised-cosine response of the 0.05
roll-off sampled at T/2. Because the even T/2 samples of the pulse are
1, 0, 0 and so on, R(k) + R(k + 128) = 2, so R(k) = 2 in band (bins 0 to 60
and 196 to 255). It falls over bins 61 to 67 and 189 to 195 as
R(k) = 1 + cos(π(f − 0.475)/0.05) with f = k/128 in units of the symbol rate
(f = (256 − k)/128 for the upper bins), and is 0 beyond. The solver divides
only where R(k) ≥ 1, bins 0 to 64 and 192 to 255, with w(k) taken from a
table of 2/R(k) in unsigned 2.14 format. In every other bin, and in any bin
with P = 0, it sets G* = 1/(1 + λ), so a flat transponder gives a unit
impulse. A bin with P not zero and C = 0 gets G* = 0, also with λ = 0.

G* is the conjugate of G, so one forward FFT gives the inverse transform:
the taps are e = conj(FFT(G*)/256). The solver writes G*(k) at position
bitrev8(k) of sol_g, clamped to ±2^22 per part, then runs the eight stages
of the transform out of place between sol_g and sol_h (stage 0 reads sol_g
and writes sol_h, and so on, so the result lands in sol_g in natural order),
one butterfly every two cycles because both memories are single-port, and
then releases the butterfly. The targets rewrite the FIR's shadow taps, so
the solver holds them while the tap loop is busy, until the previous set has
been swapped into the FIR (state TAP_WAIT). This wait can be cancelled like
the rest of the solve, since no target has left. The solver then reads
positions (i − c) mod 256 for i = 0 to ``NUM_TAPS - 1`` and sends the
targets ``target_i = sat16((e_re + 16) >>> 5)`` and
``target_q = sat16((16 − e_im) >>> 5)`` to the tap loop, one a cycle. Once
the first target has left, the rest always follow.

The per-bin arithmetic is specified by its precision: each part of G* is
within 2^-14 of the exactly computed value, or within 2^-14 of it relative to
``|G*|``, whichever is larger, before clamping.

The per-bin pass runs on one serial multiplier, whose product is valid 5
cycles after its issue and which takes a new one every third cycle, and one
restoring divider of 18 steps, one a cycle. It first forms the unit response
1/(1 + λ) and then takes each bin in turn. Only a bin where the solver
divides costs much, because it needs two reciprocals and seven products.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - unit response, once, with the start cycle
     - 44
   * - bin 0 to 64 or 192 to 255, P and C not zero
     - 80
   * - bin 0 to 64 or 192 to 255, P or C zero
     - 5
   * - bin 65 to 191
     - 1

The pass therefore takes 816 cycles when no bin divides and 10,491 when all
129 bins divide, as they do for known symbols through the raised-cosine pulse.
The saturation example of the interface specification (section Revision B)
divides in bin 0 alone and takes 891. The inverse FFT starts 3 cycles after
the per-bin pass when the butterfly is free, and up to one window later when a
window holds it (see Schedule and rates). Each of its eight stages issues 128
butterflies, one every two cycles, and drains in 9 cycles, 265 cycles a stage.
The first target leaves 5 cycles after the last stage has drained, 1 in
TAP_WAIT and 4 to read sol_g, and the others follow one a cycle. The first
target therefore comes 2,944 to 12,619 cycles after the start when the
butterfly is free, and at most about 15,400 when a window holds it, 21 to 112
us depending on the data. It comes later only while the previous swap waits,
which happens only when the sample stream stops.

Tap loop
--------

For each tap in order, the tap loop computes
``tap_new = tap + ((target − tap) >>> STEP)`` with a 17-bit difference and an
arithmetic shift, stores it, and loads it into the FIR's shadow taps in the
same cycle. It reads the stored tap one cycle, forms the difference the next
and the new tap the third, so a target's load follows it by three cycles. After the last tap it requests a swap and waits for the FIR to
make it, and it is busy from the first target until then. The solver sends a
solve's targets only while the tap loop is idle, so a second update never
rewrites the shadow taps behind a waiting swap, and each solve's set reaches
the FIR whole and is counted in TAP_UPDATES. An update that has started always
completes, so the taps never hold a partial set.

Schedule and rates
------------------

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - one 256-point FFT on the butterfly
     - about 1,100
   * - one window on the butterfly (FFT rx, FFT ref, cross-spectrum)
     - about 2,750
   * - solver per-bin pass
     - see Solver
   * - inverse FFT on the butterfly, one butterfly every 2 cycles
     - see Solver

The butterfly is held by one user for a whole job (one window, or one
inverse FFT). When it is released and both the transform and the solver
wait, the solver is served first, so a solve is never delayed by more than
one window. The solver releases the butterfly at the end of its inverse FFT,
before it hands its targets to the tap loop, so a solve that waits for the
previous swap never holds the butterfly. Capture fills a window in 256
cycles, far faster than it is transformed, so a window that finds both
buffers full is dropped and counted.

An epoch closes when its window count reaches EPOCH_LEN at the end of a
window's cross-spectrum pass. If the solver is idle, the banks swap and the
solver starts on the closed bank. Otherwise the open epoch keeps
accumulating, each further window is counted as an extension, and the epoch
closes at the end of the first cross-spectrum pass that finds the solver
idle. STEP and λ are taken when an epoch's first window starts its
cross-spectrum pass, and they go with that epoch to the solver and the tap
loop.

Clearing ENABLE acts at once. The Rumilly-EQ architecture (section Schedule
and rates) says at the next window boundary, and this is the earliest one.
The filling window is abandoned,
both capture buffers are freed, a transform in progress stops after its
pipeline drains, the open epoch is discarded, and a solve in progress is
cancelled. A tap update that has started completes, and one that has not
started never does. STATUS.HALTED then rises, and from that point the taps
do not change until ENABLE is set again. Setting ENABLE starts a fresh epoch.
A write to EPOCH_LEN, and a fresh copy after an APB reset, restart the open
epoch. The window in its cross-spectrum pass completes, and the next window
to start its cross-spectrum pass is the first of a new epoch. A window whose
cross-spectrum pass has begun is discarded with the open epoch, and an epoch
that closed before the write is solved as usual.

Floorplan
---------

The outline is fixed since RTL freeze: die 2,295.36 by 1,546.02 um and core
2,259.84 by 1,508.22 um (4,708 sites by 399 rows), 1.5 times as wide as it is
tall. It was sized from 52% utilization counted as cell and macro area over
core area, and the floorplan now only checks that the cells fit it at no more
than 56%. A synthesis setting, a buffer or the ECO never moves it. The twelve
macros take 1.005 mm2. The Rumilly-EQ architecture (section Floorplan) expected about 0.59 mm2 of cells and
a core of 2,150 by 1,430 um, but the first synthesis at 12 taps gives
0.77 mm2 (run place-02), so the core is 3.41 mm2, 2,262 by 1,508 um. RTL
freeze fixes the outline.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 6
     - 0.578
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 0.186
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 2
     - 0.142
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 0.099

The macros stand in six rows and two columns east of the FIR band. Each row
faces its pins into a channel of about 200 um that it shares with the row
across, and rows that stand back to back are 20 um apart for the straps.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - East column
     - Pins face
   * - R1
     - u_fft_rx_ram0
     - u_fft_rx_ram1
     - south, into ch_north
   * - R2
     - u_fft_ref_ram0
     - u_fft_ref_ram1
     - north, into ch_north
   * - R3
     - u_cap_ram0
     - u_cap_ram1
     - south, into ch_mid
   * - R4
     - u_sol_h_ram
     - u_sol_g_ram
     - north, into ch_mid
   * - R5
     - u_acc_x_ram0
     - u_acc_p_ram0
     - south, into ch_south
   * - R6
     - u_acc_x_ram1
     - u_acc_p_ram1
     - north, into ch_south

The width is the FIR band (440 um), its halo (20 um), the widest west macro
(acc_x, 784 um), the spine and the widest east macro (703 um). The
architecture's 2,150 um left a spine of 200 um, and the measured 2,262 um
leaves 315 um. The height is three rows of 137 um, three of 119 um, three
channels and two gaps of 20 um. The architecture's 1,430 um gave channels of
200 um, and the measured 1,508 um gives 234 um. The extra width goes to the
spine rather than the FIR band, because the band is at 43% and the spine
carries the buses between the channels. The FIR band holds eq_fir, about half
the cells, at about 60% after the tree and repairs, because the tap loop and
the APB logic sit at the west ends of ch_mid and ch_north.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, and
Metal5 runs east-west, so all north-south traffic in the macro field uses the
spine. Metal2 and Metal4 give 416 vertical tracks each across 200 um of spine, 832
in all and more in the wider spine, against about 300 registered wires between the channels: capture to
butterfly (about 85), butterfly to accumulator (about 110, the longest about
600 um), inverse FFT to and from the solver memories (about 110) and G from
the per-bin datapath to sol_g (about 60). The samples reach capture, and the
tap loop reaches the FIR's shadow taps (one tap a cycle, 38 wires), at
mid-height beside the west pins.

A strip 25 um deep along every macro pin edge is kept at about 65% density
for the DOUT flops, the input registers, the ties and the hold cells. The
two ECO areas, beside the accumulator adders in ch_south and beside the APB
status multiplexer in ch_north, are kept below 60% density.

The grid uses Metal1 rails, Metal5 straps running east-west and TopMetal1
straps running north-south, with the supply pins on TopMetal1. Macro grids
cross the SRAM supply pins (VDD!, VDDARRAY! and VSS!, upright on Metal4) with
Metal5 stripes. TopMetal2 belongs to the chip.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - SRAM read (clock to DOUT 5.15 to 5.57 ns, times 1.05 derate, plus
       0.22 ns uncertainty and the flop's setup)
     - about 6.5 of 7.27 ns, so DOUT drives one buffer at the pin edge and
       then its flop; the SRAM clock arrives about 1 ns early, which gives
       the read 1 ns more
   * - SRAM address and data hold (0.89 to 1.07 ns)
     - met by the early SRAM clock, with a hold cell budgeted for each used
       pin
   * - SRAM address and data setup
     - several nanoseconds to spare, less the 1 ns of early clock
   * - sample bus input (2.9 ns outside)
     - 4.15 ns to the input flops at the pins
   * - symbol bus output (3.3 ns outside)
     - 3.75 ns from clock to the output pins
   * - APB inputs and outputs (10 ns outside)
     - 9.4 ns, enough to decode into flops
   * - scan (mux in front of every flop)
     - about 0.18 ns on each path

Placed timing at the slow corner, with scan, clock gates, the 5% derates and
the 0.22 ns setup uncertainty, must be within about 5% of the period (WNS no
worse than -0.36 ns) before routing starts.

The FIR latency is 6 cycles against the limit of 10, as the FIR section
counts it, which leaves room for a stage more if the sums need one.

Implementation
--------------

Placement. Each SRAM output pin drives its own sg13g2_buf_4 in the pin-edge
strip, 4 um off the pin, so that the long read net has a driver whose gates
the router and the antenna repair know; the short net between them is kept
from timing repair. Global route puts an sg13g2_antennanp beside every SRAM
input, since the SRAM abstracts give the router no gate area, except where a
tie cell drives the input, whose drain already discharges the net. Every port meets a buffer at its pin, clocks aside. The
core reset, the APB reset and scan_en are each a tree: loads in runs of
eight along a Hilbert curve over the core, a buffer at the centre of each
run, and so on up to the driver. A flop can reach every register of the core
that way (recovery slack +3.1 ns at placement, +3.2 ns at global route), so
no local reset stage is needed.

Clock tree. Leaves take eight sinks, the Liberty fanout limit, and six
beside the ECO areas (measured from cell outlines, as the ECO slot report
measures), which leaves the ECO's flops two free slots on every leaf there.
The tree builder runs without its obstruction handling, which had moved leaf
drivers whose tree point fell on a macro up to 350 um from their sinks; the
legalizer puts such a driver beside the macro's edge instead. Each of the 13 clock gates (the kit has only size 1) drives a
buf_16 beside it, and the gated tree hangs on that. The SRAM clock pins are
taken off the register tree before it is built and hang on the tree's own
nets: for each SRAM the net whose arrival, plus a branch of buf_16
repeaters every 250 um along the channels and a buf_8 at the SRAM, gives a
lead of 1.1 ns over the registers' mean arrival, found in three measured
passes. The lead must stay within 0.6 to 1.4 ns on extracted parasitics: at
least 0.6 ns for the SRAM address and data hold (0.89 to 1.07 ns at the pins,
met with the hold repair's cells), at most 1.4 ns so that an SRAM input path
keeps its setup. The register skew target follows from the hold budget. The shortest
register path, a scan shift from Q straight into the next flop's SCD, has
0.14 ns of clock-to-output at the fast corner against SCD's hold time of
-0.10 ns (both read on the tree database at placement parasitics), so with
the 0.05 ns hold uncertainty two neighbouring registers may differ by about
0.19 ns before hold repair must put a cell on every such path. That 0.19 ns
between neighbours is the tree's target; a larger spread across the die is
paid for by hold cells only where registers that far apart talk.

Arithmetic. Each FIR multiplier's Booth rows (12 of them) are reduced to
two in five levels of full adders and registered, one group a multiplier;
groups of two took seven levels and were the worst routed paths (run
signoff-02). The next stage sums the six groups' twelve rows in five
levels. The carry-propagate adders of the butterfly (41 bits) and of the
accumulator's read-modify-write (three of 32 bits) are eq_fast_adder
instances, a module kept through synthesis so that ABC maps each alone:
mapped flat, area recovery turned them into carry chains of 30 to 40 levels.
The scheduler's butterfly grant selects about 150 bits of the butterfly's
input bus. Its buffer tree took 1.7 ns of the worst routed path (run
signoff-03), so the four multiplier operands each take a register that
follows the grant. Each copy releases on its own value, which keeps
synthesis from merging it back.

Repair order. Placement repairs electrical rules and then setup by sizing,
pin swaps and cloning. After the tree the SDC is read again and setup, then
hold with a setup margin of 0.5 ns, are repaired at both corners. Global
route repairs electrical rules, setup, hold (setup margin 0.2 ns), antennas,
then electrical rules and setup again on what the diodes changed, and
detailed routing starts only with hold met and setup within 2% of the period.
The routed database then goes through up to three rounds of extraction with
the kit's OpenRCX rules (capacitance 12% up at slow and down at fast, as the
sign-off builds its corners), repair of slew and capacitance with a 25%
margin (nets repaired on placement estimates came out up to 23% higher once
extracted), setup and hold at the slow, typical and fast corners, incremental
route and antenna repair, kept while a round improves.

Equivalence. The references on equivalence checking of RTL against gate
netlists (section Unsupported Yosys Optimizations) and of ECO netlists
(section Special Cases) name memory remapping, retiming, pruning of unused
ports, don't-care restructuring, incompletely specified state machines,
clock gates inserted by synthesis and power-intent cells as what defeats a
register-by-register proof. The flow keeps them out: no retiming (no
SYNTH_RETIME_MODULES, ABC without -dff), so every register keeps its RTL
place and name; no memory is remapped, since the twelve SRAMs are kit cells
behind wrappers and the inferred memories (the twiddle ROM and two small
arrays in capture) are mapped to gates and flops; every port is kept, and
pprot stays an unread input listed as allowed; synthesis adds no clock gate,
the only ones being eq_clock_gate's instances, which the proof treats as
enables; there is one supply domain. Every case statement has a default and
no state machine is recoded. Constant and merged flops are covered by the
check's register matching. Scan is stitched after synthesis and held off in
the comparison. The ECO keeps revision A's register names and gives its new
flops the names that synthesis of the patched RTL gives them.

A forward FFT stage issues 128 butterflies and drains a pipeline of about
seven cycles (read, DOUT flop, three butterfly stages, write), so one
transform takes about 8 x 135 = 1,080 cycles. A window takes two transforms
and a cross-spectrum pass of 512 cycles, about 2,750 cycles. Known runs
arrive every 2,952 cycles with pilots, so the butterfly is about 93% busy
with windows. The solver's figures are derived in the Solver section.

Size
----

NUM_TAPS is set from the placed cell count (standard cells without fill or
taps), with ties and buffers reported beside it. At 16 taps the design
placed at 73,411 cells (59,058 logic), and at 12 taps at 62,987 (51,327
logic), so NUM_TAPS is 12, the bottom of its range, and the count stays about
twice the 32,000 of the estimate. The table corrects the architecture's
estimates with each unit mapped alone to the slow library at 16 taps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Mapped
     - Flops
   * - eq_fir
     - 16,000
     - 25,267 (19,063 at 12 taps)
     - 2,058
   * - eq_butterfly
     - 4,000
     - 7,407
     - 565
   * - eq_solver
     - 4,500
     - 6,996
     - 959
   * - eq_capture
     - 1,500
     - 2,935
     - 450
   * - eq_tap_loop
     - 2,500
     - 2,054
     - 626
   * - eq_fft
     - 2,500
     - 2,214
     - 472
   * - eq_accum
     - 1,500
     - 1,709
     - 526
   * - eq_apb_regs
     - 1,000
     - 828
     - 202
   * - eq_sched
     - 500
     - 681
     - 143

The FIR's 32 exact 10 by 16 products give about 2,700 partial-product bits,
and the kit has no full-adder cell, so each bit costs about five cells. Every
flop is a scan flop with a reset pin, and the flops are about 40% of the cell
area.

Spare cells
-----------

Late changes after release must be possible in metal alone, so revision A
carries spare cells in its base layers. They stand in islands, each a small
group of gates with the ties that hold their inputs, placed after global
placement by flow/spares.tcl.

What an island holds follows from the first change made with them, revision C.
Its whole logic (two flops with reset and a few gates) fits one island, so
that it can stand beside the tap loop, and the signals that it gathers from
the accumulator, the schedule and the solver reach it through one spare BUF_4
of each island on the way, about every 300 um. Revision B's change, the
saturating sums, took 381 cells and is far beyond any set of spares, so
changes of that size stay base-layer changes. Each island holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kit cell
     - Number
     - Inputs tied
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 2
     - 10 (D, SCD, SCE, RESET_B, CLK), low
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - 4, high
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - 4, low
   * - inverter
     - sg13g2_inv_1
     - 2
     - 2, low
   * - AOI21, OAI21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 6, low
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - 3, low
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - 2, low
   * - buffer
     - sg13g2_buf_4
     - 1
     - 1, low
   * - delay cell for hold
     - sg13g2_dlygate4sd3_1
     - 1
     - 1, low
   * - ties
     - one sg13g2_tiehi, four sg13g2_tielo
     - 5
     - at most 8 loads each

The island has 33 inputs, so with the kit's fanout limit of 8 it needs five
ties. The flops are held in reset with their clocks low, so no spare is a
sink of the clock tree. Outputs stay open. Spare gates and ties are
dont_touch, so repair leaves them alone. The spare flops are left free,
because a dont_touch flop stops the tree builder, and they are on no clock
net, so repair does not touch them either.

The count follows from the reach. The logic is divided into squares of
30 um, and every square that holds a logic cell (neither buffer, tie nor
delay cell) must have an island within 150 um of its centre. One island
goes first to each of the tap loop's control registers, the accumulator's
three adders (the cross-spectrum real and imaginary adders and the power
adder, which serve both banks) and the APB register file, each within
100 um. Further islands then go, one at a time, to the square that reaches
the most squares still open, away from the pin-edge strips and ECO areas
where any other square will do, and islands made redundant by later ones go
again. The construction counts a cell also in the squares that a move of
10 um would take it to, and aims at 110 um, which leaves room for
legalization and repair, and for the logic that they put in squares that
were empty at global placement, such as those of the SRAM strips. The
placement gives 98 islands of 19 cells, 1,862 cells in all, about 3% of the
placed cells.

A spare flop can only be used if its clock, scan enable and reset can be
reached in metal within the fanout limit. The core reset and scan-enable
trees therefore give seven loads to every leaf group that may be the
nearest to a spare flop (a load within 25 um of the distance to the flop's
nearest load), and the clock tree splits every ungated clk_core leaf that
comes within 15 um of the nearest leaf to a spare flop. The ECO slot report
checks that the nearest net of each kind has at most seven loads for every
free spare flop. Spares are kept out of the scan chains, since they are
made after stitching, and out of the density report's logic. The cell count
lists them apart.

The plan check holds the island count, the contents, the ties, the reach and
the distance to the tap loop, the adders and the APB registers, and fails on
a placed database with one island removed.

Clocks, resets and crossings
----------------------------

clk_core runs at 137.5 MHz and pclk at 50 MHz, asynchronous to each other.
There is no divided or generated clock. The symbol bus is on clk_core with
sym_valid high at most every second cycle. Clock gates are eq_clock_gate
instances whose test enable is scan_en.

rst_core_n and presetn are asserted asynchronously and released through
eq_reset_sync in their own domain. The core's internal reset is held for 16
clk_core cycles after release (116 ns) and the APB side's for 4 pclk cycles
(80 ns), so each lasts at least four pclk periods and the other side always
sees it before held data can be reloaded. In scan_mode both synchronizers
pass their reset pin straight through.

Every crossing is a four-phase request and acknowledge through eq_sync, with
the data in a held register on the sending side, captured on the
synchronized handshake edge. Held data registers have no reset, so a reset on
the sending side during a capture leaves the held value stable.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Request side
     - Held data
   * - configuration copy
     - the core pulls, from clk_core
     - pclk side: ENABLE, STEP, EPOCH_LEN, λ and the restart flag
   * - readback
     - the APB side asks, from pclk
     - pclk side holds the address; core side holds the 32-bit value
   * - configuration due flag
     - level, pclk to clk_core
     - none (one bit)
   * - core reset state
     - level, clk_core to pclk
     - none (one bit)

The core pulls a copy when its reset ends and whenever the synchronized due
flag is high. The due flag is set by presetn and by every register write, and
cleared when the pclk side loads the held copy. The restart flag in the copy
is set by a write to EPOCH_LEN and by presetn. The state of the core's
internal reset is synchronized into pclk, so an APB access to a core-backed
register while the core is in reset, or one waiting when the reset starts,
completes at once with PSLVERR.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - scan_mode
     - clk_core
     - pclk
   * - func
     - 0
     - 0
     - 7.27 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns

Scan is full scan in eight chains. Chains 0 to 6 hold clk_core registers and
chain 7 the pclk registers, so no lockup latch is needed. No chain ends on a
synchronizer's first stage. The scan ports are declared in the RTL, with
scan_out tied low there. The flow stitches the chains by location after
global placement and gates each scan_out with scan_mode, because most chains
end on a datapath flop without reset, whose output would otherwise leave the
block unknown after reset. scan_out is so low in functional use.

Unit interfaces
---------------

Every core unit has ``clk`` (clk_core) and ``rst_n`` (the core's internal
reset). Pulses are one cycle wide. Buses carry I and Q in separate ports.

eq_fir (parameter NUM_TAPS)
  in_valid, in_sym, in_i[9:0], in_q[9:0] (the registered sample bus);
  load_valid, load_index[4:0], load_i[15:0], load_q[15:0] (shadow tap
  load); swap_request (pulse); out swap_done (pulse); read_index[4:0], out
  read_i[15:0], read_q[15:0] (the active taps, zero beyond NUM_TAPS - 1, for
  the TAP[i] readback); out sym_valid,
  sym_i[11:0], sym_q[11:0] (registered, to the pins); scan_en (test
  enable of the tap banks' clock gates).

eq_tap_loop (parameter NUM_TAPS)
  target_valid, target_index[4:0], target_i[15:0], target_q[15:0]
  (consecutive cycles, index 0 first); step[3:0] (stable during an update);
  out load_valid, load_index, load_i, load_q; out swap_request; swap_done;
  out busy (first target to swap_done); out update_done (pulse). Revision C
  adds solution_discard, which holds the swap request register clear while
  it is set.

eq_capture
  in_valid, in_sym, in_i[9:0], in_q[9:0], in_known, in_ref[1:0] (registered
  sample bus); enable; flush (level, abandons the filling window and frees
  both buffers); out window_arrived, window_accepted, window_dropped
  (pulses); out ready[1:0] (buffer holds a window and its phasor);
  release_buffer[1:0] (pulse); read_valid, read_buffer, read_reference,
  read_address_a[7:0], read_address_b[7:0]; out read_data_valid,
  read_a_re[15:0], read_a_im[15:0], read_b_re[15:0], read_b_im[15:0]
  (two cycles after read_valid); out busy (filling or CORDIC running);
  ports to both capture SRAMs.

eq_butterfly
  in_valid, in_product, in_tag[15:0], a_re[23:0], a_im[23:0], b_re[23:0],
  b_im[23:0], w_re[15:0], w_im[15:0]; out out_valid, out_tag[15:0],
  sum_re[23:0], sum_im[23:0], diff_re[23:0], diff_im[23:0],
  product_re[40:0], product_im[40:0]. Latency 3 cycles: two multiplier
  stages and one adder stage. In product mode only product_* (b·W) is
  meaningful.

eq_fft
  cancel (level); capture's ready, release and read ports; out
  butterfly_request, butterfly_grant, and the butterfly input and output
  buses; out accumulate_valid, accumulate_power, accumulate_bin[7:0],
  accumulate_re[31:0], accumulate_im[31:0]; out pass_start, pass_done
  (pulses around a window's cross-spectrum pass); out busy; a second twiddle
  port for the solver, twiddle_index[6:0], out twiddle_re[15:0],
  twiddle_im[15:0] (combinational); ports to the four working SRAMs.

eq_accum
  accumulate_* from eq_fft; first_window (level, stable over a pass); bank;
  solver read port read_valid, read_bin[7:0], out read_data_valid,
  read_c_re[31:0], read_c_im[31:0], read_p[31:0] (two cycles after
  read_valid, from the bank that is not accumulating); out idle; ports to
  the four accumulator SRAMs.

eq_solver (parameter NUM_TAPS)
  start (pulse), lambda[15:0] and step[3:0] (stable from start to done);
  cancel (level); tap_loop_busy (the targets wait while it is high);
  accumulator read port; butterfly request, grant and buses; twiddle port; out
  target_valid, target_index, target_i, target_q; out step_out[3:0]; out busy,
  out done (pulse); ports to both solver SRAMs.

eq_sched
  cfg_enable, cfg_epoch_len[10:0], cfg_step[3:0], cfg_lambda[15:0],
  cfg_restart (pulse); butterfly arbitration between eq_fft and eq_solver
  (requests, grants, and the multiplexed butterfly input bus); pass_start,
  pass_done; accumulator idle; out bank, first_window; out solver_start,
  solver_lambda, solver_step; solver busy; tap loop busy and
  update_done; capture pulses, ready and busy; eq_fft busy; out flush and
  cancel; out
  status_halted, status_solver_busy, status_window_pending, and the 16-bit
  counters windows_arrived, windows_accepted, windows_dropped,
  epochs_extended and tap_updates.

eq_apb_regs (parameter NUM_TAPS)
  pclk, preset_n (the APB side's internal reset), the APB4 slave pins;
  clk, rst_n (the core's internal reset); out cfg_enable, cfg_step,
  cfg_epoch_len, cfg_lambda, cfg_restart (core side); the status inputs
  listed for eq_sched; out tap_index[4:0], tap_i[15:0], tap_q[15:0].

Memory and butterfly connections
--------------------------------

The SRAM wrappers have whole-word ports. A single-port wrapper has clk,
enable, write, address[7:0], write_data and read_data. A two-port wrapper
has the same set twice, prefixed ``a_`` and ``b_``. A read is an enabled
cycle with write low, and its data appears on read_data after that clock edge
and holds until the next read on that port. A write is an enabled cycle with
write high. Inside, each wrapper ties A_DLY and B_DLY to 1, the BIST inputs
low and the bit masks to all ones.

A unit's memory ports carry the wrapper's port names behind a memory prefix,
for example ``cap0_a_address`` in eq_capture, ``rx1_b_write_data`` in eq_fft
(prefixes rx0, rx1, ref0, ref1), ``x0_enable`` and ``p1_read_data`` in
eq_accum (prefixes x0, x1, p0, p1) and ``g_write`` in eq_solver (prefixes h and
g).

eq_fft and eq_solver drive the butterfly through eq_sched with ports
prefixed ``butterfly_``: out butterfly_request, in butterfly_grant, out
butterfly_valid, butterfly_product, butterfly_tag, butterfly_a_re,
butterfly_a_im, butterfly_b_re, butterfly_b_im, butterfly_w_re,
butterfly_w_im, and in butterfly_out_valid, butterfly_out_tag,
butterfly_sum_re, butterfly_sum_im, butterfly_diff_re, butterfly_diff_im,
butterfly_product_re and butterfly_product_im. The butterfly's outputs go to
both users, and each reads them only while it holds the grant. A user keeps
its request high until its last result has come back, and the grant moves
only when the request falls.

Revision C
----------

Revision C is revision B (saturating sums and the sticky STATUS.OVERFLOW
flag, see the interface specification's Revision B section) with one change:
a solution built while the overflow flag is or was set is discarded whole,
so that a saturated epoch's solution never reaches the taps. Looking at the
flag only when the first target arrives would not do, because software may
read OVERFLOW and clear it while that epoch's solve is still running, and the
first target comes thousands of cycles after the start (see Solver). Ports,
addresses and every register field are as in revision B, and no register bit
shows the discard. The logic is two flops and a few gates, made from spare
cells in metal on revision B's routed database.

The discard flop is solution_discard in rumilly_eq. A second flop,
targets_begun, records that the solve's targets have begun. Both are on
clk_core and cleared asynchronously by the core's internal reset like the
other core registers. In every cycle they take::

    targets_begun    <= (targets_begun | target_valid) & ~solver_start
    solution_discard <= solver_start ? status_overflow
                        : solution_discard
                          | (status_overflow & ~target_valid & ~targets_begun)

Here solver_start is the schedule's one-cycle start pulse, status_overflow
the accumulator's sticky flag (u_accum.overflow) and target_valid the
solver's target strobe. A target sets targets_begun and the solver's start
clears it. The start also clears the discard flop, unless the flag is high in
that same cycle. The flag sets the discard flop in any cycle from the start
up to the one before the solve's first target, and from the first target on
targets_begun keeps it from rising, so it holds its value until the next
start. A solve is thus applied or discarded whole, as the flop stands in the
cycle of its first target. It is discarded exactly when the flag was high in
some cycle from its start to the cycle before its first target.

The flop gates the tap loop's target strobe and its swap request, and
nothing else:

.. list-table::
   :header-rows: 1

   * - Signal
     - Where
     - Value
   * - tap_target_valid
     - eq_tap_loop target_valid
     - ``target_valid & ~solution_discard``
   * - swap_request
     - eq_tap_loop's swap request register, next state
     - ``load_valid & (load_index == NUM_TAPS - 1) & ~solution_discard``

The solver, the schedule and every other unit see the ungated signals. While
the flop is set no target reaches the tap loop, so no tap moves, no swap is
requested and TAP_UPDATES does not count, and the FIR's taps and the TAP[i]
readback keep the previous set. The solver runs and ends as usual, so
SOLVER_BUSY reads as in revision B. The swap gate never acts in normal
operation, because the flop cannot rise once the solve's targets have begun.
It is there so that a set flop can never let a swap through. It sits at the
swap request register's input, which has about 3.9 ns of setup slack, and not
on the register's output, which runs into the FIR's clock gate with 0.15 ns
(runs/metal-02). The tap loop takes the flop as an input of its own for it.

The flop has to watch the whole time from the solver's start to its first
target, which the Solver section gives and which is far longer than a STATUS
read and a clearing write take.

From the ports only the real part of bin 0 can saturate, in the 1024th window
of an epoch of 1024, and that window closes the epoch. The flag then rises
early in the last window's cross-spectrum pass, since bin 0 comes first, and
the solver starts on the saturated bank about 500 cycles later, when the pass
and the accumulator's last writes are done. A clear that reaches the core in
those 500 cycles leaves the flag low at the start, and that solve is applied.
Software avoids this by clearing OVERFLOW only after a STATUS read has
returned SOLVER_BUSY and OVERFLOW both high. A solve that starts while the
previous swap still waits (which happens only when the sample stream stops)
takes the flag from its start like any other, and its targets follow once
that swap has been made.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a sum saturates in the last window of an epoch, and software clears
       OVERFLOW after the solver has started and before its first target
     - the flag is high at the start, so the flop is set and holds, the solve
       is discarded and no tap moves
   * - the flag rises during a solve, before its first target
     - the flop is set in the next cycle and the solve is discarded, even if
       its own epoch did not saturate
   * - the flag rises in the cycle of a solve's first target or later
     - the flop stays clear until the next start and the solve is applied.
       The next solve is discarded if the flag is still high when it starts
   * - software clears the flag, and a later solve starts with it low
     - the start clears the flop and the solve is applied, unless the flag
       rises again before its first target
   * - the flag is cleared before the solver starts on the saturated bank
     - the start clears the flop and the saturated solve is applied
   * - rst_core_n during a discarded solve
     - both flops and the flag clear with the rest of the core and the taps
       return to the unit impulse. The first solve after the reset is applied
       unless the flag rises before its first target
   * - presetn during a discarded solve
     - both flops and the flag keep their values and no tap moves. The
       defaults clear ENABLE, which cancels the solve unless its targets have
       begun, and the flop holds those back. Once ENABLE is set again, the
       first solve is discarded if the flag is still high when it starts and
       applied if software has cleared it
