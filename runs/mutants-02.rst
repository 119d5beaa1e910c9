Mutants: the five survivors against the specification
=====================================================

The sign-off command's mutant check, at commit 9372e4a with the bench of the
first full pass, catches 25 of the 30 mutants drawn over all modules (26
needed) and all 20 in control logic. We took each of the five survivors again
and looked for an input that shows it at the ports, starting with
output_direct stuck at 0 in the solver. That one looked reachable with
λ = 0 and a very small cross-spectrum, where the inverse reaches the clamp
at 2^22. None of the five can be shown by any input, so the bench is
unchanged and the figure stays at 25 of 30.

::

   OPEN  mutants      1 of 2 items passed, 215 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 16 (all): rtl/eq_sram_1p_256x64.sv:13: 'enable & ~write' stuck at 1 at pin A_REN of u_acc_x_ram0.u_macro
           note: survivor 20 (all): rtl/eq_solver.sv:560: 'state == TAP_READ' inverted in 'end else if (state == TAP_READ) begin', in the logic of u_solver.read_tap_0
           note: survivor 21 (all): rtl/eq_solver.sv:482: '!butterfly_valid' stuck at 1, in the logic of u_solver.transform_empty
           note: survivor 22 (all): rtl/eq_solver.sv:924: 'state == OUTPUT_DONE' stuck at 1 in '(state == BIN && !bin_divides) || state == P_COUNT || state == OUTPUT_DONE', in the logic of u_solver.g_address
           note: survivor 31 (all): rtl/eq_solver.sv:907: the value after 'if (state == RECIPROCAL_D) begin' stuck at 0, in the logic of u_solver.output_direct

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before
     - After
   * - all modules (26 of 30 needed)
     - 25 of 30
     - 25 of 30, no bench change
   * - control logic (14 of 20 needed)
     - 20 of 20
     - 20 of 20

No file that the check reads was changed, so the run above stands for both
columns.

output_direct stuck at 0
------------------------

The direct path is taken only when the output exponent is zero or
negative, and the clamp at 2^22 is reached long before that. In the
solver's own terms:

1. The output exponent is 23 + d_exponent − h_exponent. The denominator
   offset is at least 14 and λ can only raise d_exponent, so the output
   exponent is at least 42 + h_exponent. The direct path needs
   h_exponent ≤ −42.
2. h_exponent is 26 − c_shift + p_shift − 48 (or − 49), at least
   −23 − c_shift, so the direct path needs c_shift ≥ 19. Both parts of C are
   then below 2^12 in magnitude, and both are shifted left by at least 19
   bits.
3. A nonzero smaller part of C is then at least 2^19 in magnitude after the
   shift, at least 2^11 in the 24 bits that enter the multiplier, at least
   2^10 in H, and at least 2^27 in the gain product, because the
   normalized w/P and 1/D are each at least 2^17. The larger part is at
   least 2^38. The direct path clamps beyond 2^22 and the rounding path
   beyond 2^23, both to ±2^22, so both parts clamp alike. A zero smaller part
   gives 0 on both paths.

So no C, P or λ changes what is written to sol_g. In terms of the channel,
the direct path needs ``|G*| ≥ 2^20`` (2^38 LSB, not 2^22), which needs
``|C|/P`` of at most 2^-20. A 32-bit P then leaves a cross-spectrum below
2^12, in which no part can be nonzero and still small against the other. No
input at the ports can therefore show the mutant.

A scratch testbench ran eq_solver beside a copy with the mutant through
2,000 solves of 256 bins on bank contents chosen for this corner (P near
full scale, parts of C from zero to 2^31 with one part often tiny, λ = 0 in
most solves). It compared every sol_g write. 50,325 of the 512,000 bins took
the direct path and none differed. The same testbench with output_direct
held at 1 differed in 4,061 writes within 20 solves. The testbench was not
kept, because the comparison is the mutant check's own.

The other four
--------------

- A_REN of u_acc_x_ram0 stuck at 1 makes the macro show the written word
  on A_DOUT after each write. Only two registers take that memory's output:
  x_old, which is used only in the cycle after a read of its own bin, and
  read_c, which the solver takes only with read_data_valid, two cycles after
  its read. Both capture at the first edge after a read, so a written word
  never reaches a register whose value is used. The banks swap only when the
  accumulator is idle and the solver has not yet read.
- ``state == TAP_READ`` inverted in read_tap_0. TAP_READ is entered only
  from FFT_DRAIN, which lasts at least two cycles. In FFT_DRAIN the mutant
  sets read_tap_0, read_first_0 and read_h_0 to the values that TAP_READ
  would set, and they take effect from the second FFT_DRAIN cycle on, when
  read_valid_0 is low. Every other state outside FFT_READ and TAP_READ
  leaves read_valid_0 low, and cancel flushes the read pipeline.
- ``!butterfly_valid`` stuck at 1 in transform_empty. butterfly_valid is
  high four cycles after the FFT_READ cycle of a butterfly's second
  operand. The butterfly before it issued two cycles earlier and returns
  three cycles after its own issue, so it is still counted in in_flight
  whenever butterfly_valid is high during FFT_DRAIN. CANCEL_DRAIN does not
  use transform_empty.
- ``state == OUTPUT_DONE`` stuck at 1 in g_address. Every sol_g access
  (a gain write in BIN, P_COUNT or OUTPUT_DONE, a transform read, a result
  write and a tap read) sets g_address at the same edge as g_enable, and the
  difference write takes g_address from the result write one edge before.
  The mutant moves only the address pins while sol_g is idle.

A second scratch testbench ran eq_solver with its butterfly and both solver
memories beside each of these three mutants. It used random bank contents,
λ and STEP, and grants delayed by up to 12 cycles. In one solve of three it
cancelled for one to four cycles at a random point, and in another it did so
at a random point after the butterfly request, so that the cut fell in the
inverse transform or the tap window. One cut in ten was a core reset
instead. Each run covered 3,000 solves in about 29 million cycles, with about
1,300 complete solves, 15,000 targets and 1,700 cuts, about 1,000 of them in
the inverse transform and a few in the tap window. The testbench compared
the request, the accumulator reads, the targets, busy, done and every write
to sol_h and sol_g in every cycle, and found no difference. With in_flight
taken out of transform_empty instead, the same testbench differed in 26,883
cycles within 30 solves. These testbenches were not kept either.

What stays open
---------------

The mutants check stays open at 25 of 30. Survivors 16 and 22 match what
the command describes as set aside by rule (a read whose data no output
uses, and address pins that move only while the memory is idle), but its
analysis did not set them aside on this design. The other three are
redundant terms in the solver. The derivation for survivor 31
also shows that the direct branch of round_clamp never changes a result, so
that branch and output_direct could be removed with no change in function.
Only a change to the RTL or to the draw can move the figure, and both stay
as they are here. None of the arguments above was checked by a formal
tool.
