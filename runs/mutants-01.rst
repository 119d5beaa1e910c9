Mutants against the first bench
===============================

The first mutant run of the sign-off command, at commit 8307b6e with the
bench as first written, caught 21 of 30 mutants over all modules (85%
needed) and 18 of 20 in control logic (70% needed), in 242 s on six cores.

::

   FAIL  mutants      1 of 2 items passed, 242 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 2 set aside)

We read each survivor against the specification and sharpened the bench,
never the design or the draw:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes at the ports
     - Check added
   * - active tap gate stuck open
     - symbols formed during a tap load mix the old and new sets
     - ``test=fir`` records every symbol through an update and requires each to
       equal the sum under one set, never a mix
   * - core reset released one or two cycles early
     - the first sample the core takes after rst_core_n rises
     - ``test=corereset`` checks every symbol from exactly the sample at the
       19th clk_core edge, with a smp_sym sample placed on each side of it
   * - APB reset released early
     - the pclk edge at which a waiting transfer completes
     - ``test=apbstart`` and ``test=apbreset`` require completion at exactly
       the 7th pclk edge
   * - a bit deep in the butterfly's multiplier tree
     - inverse transforms with gains near 8
     - ``test=flat`` adds the flat case at one eighth of the level with λ = 0
   * - FFT stage completion stuck at 1
     - each stage drains about 8 cycles longer, so closely spaced windows drop
     - ``test=windows`` sends known runs 2,750 cycles apart and allows no drop
   * - zero reference power, and a solver that keeps the butterfly after a
       cancel (second draw)
     - the taps for an empty reference, and updates after a cancel late in the
       inverse FFT
     - ``test=flat`` and ``test=enable``

Two facts the checks rely on were added to the interface specification:
the exact release of each reset, and the window spacing below which no window
drops. Both describe what the RTL already did.

At commit 2509016 with the sharpened bench:

::

   OPEN  mutants      1 of 2 items passed, 193 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

Control logic went from 18 to 20 of 20. With ``--seed 2``, all modules reach
27 of 30 (90%) and control logic 15 of 20 (75%), so the gain is not tied to
one draw. The bench's eleven runs take 6.5 s of simulation together.

The five survivors left change no output under any input, by the following
reasoning, which no tool has proved:

- A_REN of u_acc_x_ram0 stuck at 1 only makes the memory show the written
  word after a write. The accumulator takes read data only in the cycle after
  its own read, and the solver reads a bank only while it is not written.
- ``state == TAP_READ`` inverted in the solver's read_tap_0 logic. TAP_READ is
  always entered from FFT_DRAIN, where the mutant sets the same values, and
  read_valid_0 is low in every other state.
- ``!butterfly_valid`` stuck at 1 in transform_empty. When the last butterfly
  issues, the one before it (two cycles earlier, latency 3) is still counted
  in flight, so transform_empty is already false.
- ``state == OUTPUT_DONE`` stuck at 1 in g_address. Every access to sol_g sets
  its address in the same cycle, so only the idle address pins move. The
  command's rule for idle RAM pins did not set it aside on this design.
- output_direct stuck at 0. The direct path applies only where the inverse
  reaches 2^22, which needs λ = 0 and a tiny cross-spectrum, and both parts
  then clamp alike or the smaller is exactly zero.

The mutants check therefore stays open at 25 of 30 in signoff/pending.

Second look
-----------

The survivors were looked at again with the bench of the first full pass,
which adds EPOCH_LEN written during a cross-spectrum pass, ENABLE cleared
while a window waits for the butterfly, back-to-back APB transfers and a
weak channel in which λ outweighs |H|² in every bin. No legal input was
found that changes an output for any of the five. In a scratch session,
each survivor and the unchanged design ran side by side through all eleven
runs with sym_*, prdata, pready and pslverr compared on every clock edge,
about 890,000 comparisons a mutant, with no difference; caught mutants 15,
27 and 30 differed at 1,994, 518 and 510 edges there. The solver alone,
against a copy with output_direct forced to 0, gave the same 512,000 bin
results on worst-case bank contents. Neither run is a proof, and neither is
in the repository. The check stays at 25 of 30 and 20 of 20.
