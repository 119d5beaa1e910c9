Mapping for delay against the area script
=========================================

Synthesis maps with ORFS's ABC area script (``ABC_AREA = 1``). The closing
note of the first pass blamed flat ABC for bringing every path down to the
longest one, so we tried two changes to the mapping and judged both at
placement. All three runs used the fixed outline, the same floorplan, the new
placement steps (SRAM read buffers, control trees, port buffers) and four
threads. Figures are from each variant's ``3_place.log`` at the slow corner
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Synthesized area (um2, macros included)
     - Floorplan utilization
     - Placed cells
     - Placed cell area (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - area script (kept)
     - 2,194,127
     - 51.9%
     - 64,195
     - 887,401
     - -0.18
     - -0.32
   * - delay script, ``ABC_AREA = 0``
     - 2,462,766
     - 55.3%
     - 75,564
     - 1,059,394
     - -0.67
     - -84.38
   * - area script with ``map -D 5200``
     - 2,230,031
     - 51.9%
     - 64,094
     - 884,456
     - -0.39
     - -2.74
   * - area script, butterfly adders kept apart
     - not read
     - 51.9%
     - 64,128
     - 888,396
     - -0.11
     - -0.11

Delay script
------------

ABC's delay script (``abc_speed.script``, the ``&if`` and ``&synch2`` passes)
gave 19% more placed cell area and 45% more buffers, and its placement timing
was worse, not better: the larger netlist spreads further over the fixed
core. Run as ``make place FLOW_VARIANT=speed ABC_AREA=0``.

Required time for the area script
---------------------------------

ORFS's ABC scripts give ``map`` no ``-D``, so the period that the flow passes
to ABC never reaches the mapper, and area recovery relaxes every path to the
longest one. In the butterfly, ``v_re_2 <= v_re_sum_1 + v_re_carry_1`` leaves
Yosys as a Kogge-Stone adder and ABC as a 40-level chain of nand2 and nand3.
The wrapper ``flow/synth.tcl`` runs the stock synthesis with
``flow/abc_delay.script``, which passes ``{D}`` to ``map``, ``upsize`` and
``dnsize``. We gave it 5,200 ps, the period less the flop, setup and wire
allowances (``make place FLOW_VARIANT=delay SYNTH_SCRIPT=$PWD/flow/synth.tcl
ABC_CLOCK_PERIOD_IN_PS=5200``). It changed little and lost: the butterfly's
adder is still a carry chain (``u_butterfly.v_re_2[38]`` at -0.35 ns),
because in ABC's model without wires that chain already meets 5.2 ns. A
tighter target would slow the rest of the design with area.

Butterfly adders kept apart
---------------------------

The cause is ABC's area recovery across the flat design, so the third try
keeps the two 41-bit carry-propagate adders of the butterfly's stage 2 in a
module of their own with ``(* keep_hierarchy *)``, which ABC maps alone:
there the carry chain is the critical path and stays fast. This is an RTL
change (a small module and two instances in eq_butterfly.sv), made only in a
scratch copy under ``build/`` for this run. The butterfly's paths left the
worst forty, placement WNS went from -0.18 to -0.11 ns with one failing
endpoint, and cell area grew by 0.1%. The worst path is then the FIR's
reduction into ``group_sum``, which at global route sets the design's WNS
alone (-0.85 ns in the base run). We did not adopt it in this pass: it
removes the butterfly's misses but not the FIR's, and a rebuild from
synthesis did not fit in the time left. It is the first change for the next
pass, with a pipeline stage in the FIR's reduction (latency 6 to 7 of the 10
allowed).

We keep the area script. The wrapper and its ABC script stay in ``flow/`` for
this record, and the flow does not use them. Neither variant was taken past
placement.
