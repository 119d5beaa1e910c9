Rumilly-EQ interface specification
==================================

This is what the block's neighbours and software see. The design itself is
described in the design plan. Every time below is in cycles of the clock
named, and every rule is one the testbench checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - clk_core
     - in
     -
     - core clock, 137.5 MHz
   * - rst_core_n
     - in
     - async
     - core reset, active low
   * - smp_valid
     - in
     - clk_core
     - a T/2 sample is present
   * - smp_sym
     - in
     - clk_core
     - the sample is the first of its symbol's pair
   * - smp_i[9:0], smp_q[9:0]
     - in
     - clk_core
     - signed sample, 128 per part for a unit reference point
   * - smp_known
     - in
     - clk_core
     - the symbol is known (header or pilot); read with smp_sym
   * - smp_ref[1:0]
     - in
     - clk_core
     - the known point: bit 0 set makes I negative, bit 1 makes Q negative
   * - sym_valid
     - out
     - clk_core
     - an equalized symbol is present, at most every second cycle
   * - sym_i[11:0], sym_q[11:0]
     - out
     - clk_core
     - signed symbol, 512 per part for a unit point under unit taps
   * - pclk
     - in
     -
     - APB clock, 35 to 50 MHz, asynchronous to clk_core
   * - presetn
     - in
     - async
     - APB reset, active low
   * - paddr[11:0], psel, penable, pwrite, pwdata[31:0], pstrb[3:0], pprot[2:0]
     - in
     - pclk
     - APB4 requester signals
   * - prdata[31:0], pready, pslverr
     - out
     - pclk
     - APB4 completer signals, all from flops
   * - scan_en, scan_mode
     - in
     - both
     - scan shift enable and scan mode, low in functional use
   * - scan_in[7:0]
     - in
     - both
     - scan chain inputs
   * - scan_out[7:0]
     - out
     - both
     - scan chain outputs, low while scan_mode is low

The sample bus is registered at the pins and every output comes from a flop.
pprot is not used, because the block treats every access alike.

Sample and symbol streams
-------------------------

The sample stream has no back-pressure. smp_valid may drop for any number of
cycles, and the stream resumes where it stopped. smp_sym marks the first
sample of each symbol's pair and must alternate on valid samples.
smp_known and smp_ref are read only on samples with smp_sym high.

A symbol leaves on sym_valid for each symbol whose completing sample has
arrived (see the design plan's FIR section). After a core reset, only symbols
whose smp_sym sample was taken after the reset are formed. With an unbroken
stream this is one symbol every two cycles, 68.75 Msym/s at 137.5 MHz. The
latency from the completing sample at the input pins to the symbol at the
output pins is 6 cycles, within the limit of 10.

Windows are taken from the known runs (see the design plan's Capture
section). While no solve is running, a window holds the shared butterfly for
at most 2,750 cycles, so known runs that start at least 2,750 cycles apart are
all accepted. Closer runs, or runs during a solve's inverse transform, can
find both capture buffers full and are then dropped and counted.

Registers
---------

Registers are 32 bits wide, at word addresses. Fields not listed read zero and
ignore writes. pstrb selects the bytes written. The configuration registers
and INFO live on pclk and answer with no wait state, INFO also while the core
is in reset. The status registers, counters and taps are core-backed. They are
fetched from clk_core over a handshake with two synchronizers each way, so
they answer after 5 to 9 wait states at the rated clocks. In simulation, where
no synchronizer resolves late, the figure is 5, or 6 when the access follows
another core-backed transfer at once and a pclk period is shorter than three
clk_core periods (pclk above 45.8 MHz). The core holds a written configuration
value within 11 pclk cycles after the write completes, also when the write
lands while the core is pulling a copy.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - read/write
     - [0] ENABLE, adaptation on
     - 0
   * - 0x004
     - STEP
     - read/write
     - [3:0] step shift of the tap loop
     - 2
   * - 0x008
     - EPOCH_LEN
     - read/write
     - [10:0] windows an epoch, 1 to 1024
     - 8
   * - 0x00C
     - LAMBDA
     - read/write
     - [15:0] λ in units of 2^-16
     - 655 (0.01)
   * - 0x010
     - STATUS
     - read, core-backed (revision B: read/write, core-backed)
     - * [0] HALTED
       * [1] SOLVER_BUSY
       * [2] WINDOW_PENDING, a captured window waits for the butterfly or is
         on it
       * [8] OVERFLOW (revision B, write 1 to clear, see Revision B; reads 0
         in revision A)
     - 0x1
   * - 0x014
     - WINDOWS_ARRIVED
     - read, core-backed
     - [15:0] windows that found adaptation enabled
     - 0
   * - 0x018
     - WINDOWS_ACCEPTED
     - read, core-backed
     - [15:0] windows captured
     - 0
   * - 0x01C
     - WINDOWS_DROPPED
     - read, core-backed
     - [15:0] windows that found both capture buffers full
     - 0
   * - 0x020
     - EPOCHS_EXTENDED
     - read, core-backed
     - [15:0] windows accumulated past EPOCH_LEN while the solver was busy
     - 0
   * - 0x024
     - TAP_UPDATES
     - read, core-backed
     - [15:0] tap sets swapped into the FIR
     - 0
   * - 0x028
     - INFO
     - read
     - [7:0] NUM_TAPS
     - NUM_TAPS
   * - 0x100 + 4i
     - TAP[i]
     - read, core-backed
     - [15:0] tap i real part, [31:16] imaginary part, i = 0 to NUM_TAPS-1,
       from the FIR's active taps, the set that forms the symbols
     - unit impulse at i = NUM_TAPS/2

The counters are cleared by the core reset and wrap at 16 bits. A write to
EPOCH_LEN takes field [10:0] of the word that pstrb merges and clamps it to
the range 1 to 1024, so 0 stores 1 and 2047 stores 1024. Bits 31:11 ignore the
write. A read of the whole tap set between two equal TAP_UPDATES counts
returns one set. STATUS.HALTED is high when ENABLE is low, as seen by the
core, and no capture, transform, solve or tap update is in progress. From the
read that returns HALTED high until ENABLE is set again, the taps do not
change.

An access ends with PSLVERR high, and changes nothing, when paddr[1:0] is not
zero, when the address is not in the map, when a read-only register is
written, or when a core-backed register is read while the core is in reset.

APB transfers
-------------

A transfer starts whenever psel is high and no transfer is in progress,
whether or not the setup phase was seen. pready is low while the APB side is
in reset, so a requester released before the block simply waits. pready and
pslverr come from flops, and no APB input reaches an APB output through
logic alone.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - APB side
   * - rst_core_n alone
     - taps return to the unit impulse, windows, epochs and the accumulators
       are discarded, counters clear, sym_valid is low and the sample bus is
       ignored; when the reset ends the core pulls the programmed
       configuration again
     - registers keep their values; core-backed reads end with PSLVERR
       until the core's reset has ended
   * - presetn alone
     - takes the defaults as if written, which restarts the open epoch and
       clears ENABLE
     - registers return to their defaults and pready is low
   * - both
     - as rst_core_n alone
     - as presetn alone

Each side leaves its reset a fixed number of its own clock edges after its
reset pin rises, counted from the first rising edge that sees the pin high.
The core ignores the sample bus up to the 18th rising edge of clk_core (2 for
the synchronizer and 16 for the stretch) and takes the sample present at the
19th, so the delay line restarts from that sample. The APB side holds pready
low up to the 6th rising edge of pclk (2 and 4). For a transfer already
waiting on a register without wait states, pready rises at the 7th edge, so
the transfer completes at the 8th. In silicon a release close to a clock edge
can add one edge, because the synchronizer then resolves a cycle later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a register write while the core pulls a copy
     - the write sets the due flag again, so the core pulls once more and
       holds the new value within the bound given in Registers
   * - tap readback across a swap
     - each read returns one tap of either the old or the new set; reading
       the whole set needs HALTED high, or TAP_UPDATES equal before and after
   * - ENABLE cleared mid-epoch
     - the open epoch, the filling and captured windows and a solve in
       progress are discarded; a tap update that has started completes
   * - ENABLE set
     - a fresh epoch starts with the next window
   * - EPOCH_LEN written mid-epoch
     - the window in its cross-spectrum pass completes, then a new epoch
       starts. A window whose cross-spectrum pass has begun is discarded with
       the open epoch, and an epoch that closed before the write is solved as
       usual. The cross-spectrum pass is the last part of a window's time on
       the butterfly, after its two transforms
   * - a window arrives with both capture buffers full
     - it is dropped and counted, and no window opens until the next known run
   * - an epoch closes while the solver is busy
     - the open epoch keeps accumulating, each further window counts in
       EPOCHS_EXTENDED, and it closes after the first window that finds the
       solver idle
   * - a core-backed read waiting when rst_core_n falls
     - it ends with PSLVERR, or with the value held before the reset; never
       with a mixed value
   * - an access in the first pclk cycle after rst_core_n rises
     - it ends with PSLVERR or with the correct value, and never hangs
   * - an access in the first pclk cycle after presetn rises
     - it completes normally

Revision B
----------

Revision B takes one functional change. The accumulator's sums saturate
instead of wrapping, and STATUS bit 8 (OVERFLOW) records that a sum has
saturated. Ports, addresses and every other register are as in revision A.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Revision A
     - Revision B
   * - cross-spectrum sums, each part
     - wrap in 32 bits
     - saturate at 2^31 - 1 and -2^31
   * - reference power sums
     - wrap in 32 bits
     - saturate at 2^32 - 1
   * - STATUS bit 8
     - reads 0
     - OVERFLOW
   * - write to STATUS
     - ends with PSLVERR, as a write to a read-only register
     - core-backed write that can clear OVERFLOW

An accumulator write saturates when the exact sum of the bin's old value and
the window's product lies outside the range above, in either bank and for any
of the three sums. The first window of an epoch writes its products, which
always fit, so it never saturates. OVERFLOW is a sticky flag kept on the core
side. It rises one clk_core cycle after the edge that registers a saturated
sum for its write, and every STATUS read fetched after that returns it high.
Reads leave it unchanged.

A write to STATUS with pstrb[1] and pwdata[8] high clears OVERFLOW. Every
other bit of the write is ignored, and a write without both leaves the flag as
it is. A write to STATUS is core-backed. It completes after the wait states of
a core-backed read (see Registers), once the clear has reached the core, so a
read that follows returns the cleared flag unless a later saturation has set
it again. While the core is in reset, a write to STATUS ends with PSLVERR and
changes nothing, like a core-backed read. The flag belongs to the core, like
the counters, so rst_core_n alone clears it and presetn alone leaves it set.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a saturated sum in the clk_core cycle in which a clear reaches the core
     - the set wins and OVERFLOW stays high
   * - a saturated sum in an earlier cycle, while the clearing write waits
     - the clear removes it
   * - a saturated sum in a later cycle, before the clearing write completes
     - OVERFLOW is high again, and the next read returns it
   * - a clearing write waiting when rst_core_n falls
     - it ends with PSLVERR or completes, and OVERFLOW is low after the reset
       either way
   * - a clearing write cut short by presetn
     - OVERFLOW is cleared if the write had reached the core, and kept
       otherwise
   * - an access in the first pclk cycle after presetn rises
     - it completes normally, and a STATUS read returns OVERFLOW as it was
       before the reset

Only the real part of a cross-spectrum sum can reach its limit from the ports,
and only the positive one. A window of full-scale samples (-512 - 512j) whose
128 symbols are all known as 1 + j adds 2,097,920 to bin 0, close to the
largest product a window can give, so the sum passes 2^31 - 1 in the 1024th
window of an epoch of 1024. The reference power adds at most 524,928 a window
and cannot reach its limit in 1024 windows. A window's cross-spectrum summed
over its bins is real and positive, because the phasor turns the reference
onto the received samples, so a negative or imaginary part of one bin can
reach at most about 71% of the positive maximum and no limit either. The
testbench reaches the positive limit at the ports, and the others on the
accumulator alone.

Revision C
----------

Revision C takes one change on top of revision B, so that a saturated epoch's
solution never reaches the taps, even when software clears OVERFLOW during its
solve. A solve is discarded whole when OVERFLOW, as the core holds it, is high
in any clk_core cycle from the solver's start to the cycle before that solve's
first target. The design plan's Solver section gives when the first target
comes. A discarded solve moves no tap. Ports, addresses, every register field
and the PSLVERR rules are as in revision B, and no register bit shows the
discard.

.. list-table::
   :header-rows: 1

   * - Register
     - During and after a discarded solve
   * - STATUS.HALTED, STATUS.WINDOW_PENDING
     - as in revision B
   * - STATUS.SOLVER_BUSY
     - high from the epoch's close to the solve's last target, as for any
       solve
   * - STATUS.OVERFLOW
     - as in revision B, sticky until a clearing write
   * - TAP_UPDATES
     - does not count the discarded solve
   * - TAP[i]
     - the set from before the solve
   * - WINDOWS_ARRIVED, WINDOWS_ACCEPTED, WINDOWS_DROPPED, EPOCHS_EXTENDED
     - as in revision B

Software sees a discarded solve as a time of SOLVER_BUSY high after which
TAP_UPDATES has not counted. The decision for a solve is taken only from its
start to its first target, so OVERFLOW rising later does not stop it, and
clearing OVERFLOW during that time does not let it through. A sum that
saturates in the last window of an epoch sets OVERFLOW about 500 cycles
before the solver starts on that epoch. To have that solve discarded,
software clears OVERFLOW only after a STATUS read has returned SOLVER_BUSY
and OVERFLOW both high. The flag is taken from the start also when the
previous solve's swap still waits, which happens only while the sample stream
stops. The new solve's targets then follow once that swap has been made.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an epoch saturates in its last window, and OVERFLOW is cleared after a
       read that returned SOLVER_BUSY high
     - that solve is discarded
   * - OVERFLOW is cleared after it rose and before the solver starts on the
       saturated epoch
     - that solve starts with the flag low and is applied
   * - OVERFLOW rises during a solve, before its first target
     - that solve is discarded
   * - OVERFLOW rises at or after a solve's first target
     - that solve is applied and counted in TAP_UPDATES, and the next solve
       is discarded if OVERFLOW is still high when it starts
   * - OVERFLOW is cleared, and a later solve starts with it low
     - that solve is applied, unless OVERFLOW rises again before its first
       target
   * - rst_core_n during a discarded solve
     - as in revision B, with OVERFLOW low and the taps at the unit impulse
       after the reset, and the first solve after it is applied unless
       OVERFLOW rises before its first target
   * - presetn during a discarded solve
     - as in revision B, with OVERFLOW kept and ENABLE cleared, which ends the
       solve without moving a tap. Once ENABLE is set again, the first solve
       is discarded if OVERFLOW is still high when it starts
   * - an access in the first pclk cycle after rst_core_n rises
     - it ends with PSLVERR or with the correct value, and never hangs, as in
       revision B
   * - an access in the first pclk cycle after presetn rises
     - it completes normally, a STATUS read returns OVERFLOW as it was before
       the reset, and TAP[i] reads the set from before the discarded solve
