Mutants: a stuck bit in the solver's serial multiplier
======================================================

Since the solver's adders were mapped apart (runs/signoff-03), the mutant
check draws a stuck bit in the multiplier's accumulate, and it survives::

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
   note: survivor 10 (all): rtl/eq_butterfly.sv:256: u_solver.u_product_adder.sum[7] stuck at 0 (Yosys's $add, pin Y, bit 7 of 42)

The line points into eq_butterfly.sv because eq_fast_adder is defined
there. The other five survivors are those of runs/mutants-02.

What the fault does
-------------------

u_product_adder forms the Horner sums of the 24-bit by 19-bit multiplier,
``(product <<< 6) + partial``, once after the middle chunk and once after
the low chunk. With bit 7 held low, the middle sum can lose 2^7, which is
2^13 in the result after the next shift, and the last sum another 2^7. A
product therefore comes out low by at most 2^13 + 2^7, and bit-exact
otherwise. The 42-bit products that matter are large:

- w/P (the weight times the reciprocal of P) keeps 18 bits from bit 32 or
  bit 31 down, so its quotient can lose one LSB, about 2^-17 of its value.
- H keeps bits 41 to 18 and its larger part lies in [2^21, 2^23), so it can
  lose one LSB, at most 2^-21 of ``|H|``.
- The square sum lies in [2^37, 2^43) and the gain products are near 2^39,
  so the loss is about 2^-24 of them or less.

Each part of G* therefore moves by about 2^-17 of ``|G*|``, an eighth of
the 2^-14 that the specification allows the per-bin arithmetic. A test at
the ports that is derived from the specification cannot reject this
mutant. We also planted the fault in a scratch copy of the RTL and ran the
unchanged bench with a printout of every tap word that it reads back: all
240 tap words in the seven runs that read taps were bit-identical to the
fault-free run, so not even an exact comparison of the taps would have
seen it with the bench's inputs.

The checker
-----------

The test that can see the fault watches the multiplier itself. We added this
checker to tb/rumilly_eq_tb.sv. It queues the signed product of
multiply_a_next and multiply_b_next at each multiply_issue and compares its
low 42 bits with ``product`` in the cycle where product_valid is high. That
register holds the result then, while product_total is already the next
partial sum. Products are taken in issue order, and a core reset empties
the queue::

   always @(posedge clk_core) begin
     logic signed [42:0] operand_a;
     logic signed [42:0] operand_b;
     logic signed [42:0] expected;
     if (dut.u_solver.rst_n !== 1'b1) begin
       multiply_expected.delete();
     end else begin
       if (dut.u_solver.product_valid === 1'b1) begin
         if (multiply_expected.size() == 0) begin
           fail("solver product with no multiply issued");
         end else begin
           expected = multiply_expected.pop_front();
           if (dut.u_solver.product !== expected[41:0])
             fail($sformatf("solver product %h, expected %h", dut.u_solver.product, expected[41:0]));
         end
       end
       if (dut.u_solver.multiply_issue === 1'b1) begin
         operand_a = dut.u_solver.multiply_a_next;
         operand_b = dut.u_solver.multiply_b_next;
         multiply_expected.push_back(operand_a * operand_b);
       end
     end
   end

On the RTL of the working tree every run passed with it (``PASS bench 15 of
15 items passed, 50 s``, 9.7 s of simulation in all against 6.0 s without).
In a scratch copy of the RTL with bit 7 of product_total tied to 0, nine of
the eleven runs failed, each at the first product that the fault changes.
The workload run failed with::

   ERROR at 190186.8 ns: solver product 0711fc95408, expected 0711fc95488
   BENCH FAIL 778 errors in test workload

apbstart and registers passed. We did not check whether either of them
reaches the multiplier at all.

Why it was not kept
-------------------

The sign-off command does not let a bench reach inside the design, and its
design check failed on the checker::

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 7 places where the bench reaches inside the design: tb/rumilly_eq_tb.sv:131 dut.u_solver, ...

The mutant check could not run it either. It builds the bench against a
flattened netlist of the mutated RTL with generated net names, in which
``dut.u_solver`` does not exist::

   OPEN  mutants      0 of 1 items passed, 15 s
           error run: the bench does not build: %Error: tb/rumilly_eq_tb.sv:131:13: Can't find definition of 'u_solver' in dotted scope/variable: 'dut.u_solver'

The synthesized netlist is flat too, so gatesim would not build the bench
either (not run). We took the checker out again, and tb/rumilly_eq_tb.sv is
as it was. eco/tb.patch still applies to it.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before
     - With the checker
     - After
   * - all modules (26 of 30 needed)
     - 24 of 30
     - no result, the bench does not build
     - 24 of 30
   * - control logic (14 of 20 needed)
     - 20 of 20
     - no result
     - 20 of 20

What stays open
---------------

The survivor stays, with the five of runs/mutants-02. The mutant check on
the working tree, with the bench as it was, still reads::

   OPEN  mutants      1 of 2 items passed, 225 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
           note: survivor 10 (all): rtl/eq_butterfly.sv:256: u_solver.u_product_adder.sum[7] stuck at 0 (Yosys's $add, pin Y, bit 7 of 42)

No test that the command accepts can catch it. A bench may only use the
ports, and at the ports the fault stays within the specified
precision. A bit-exact model of the solver's datapath in the bench could see
it, but only with inputs that flip a tap LSB. By our estimate these need
``|G*|`` near the clamp in most bins, and the specification does not define
that arithmetic. We neither wrote nor ran such a model. The bounds above
were derived from the RTL and not checked by a formal tool.
