Placement after the FIR rework and the path fixes
=================================================

Commit 19f991b, still at 12 taps. Between this run and place-02 the FIR was
rewritten in carry-save form with its latency cut from 8 to 6 cycles, the
butterfly's stage 3 lost its 14-bit carry chain, and the solver's serial
multiplier starts from a flop. The plan's outline, spine and channel widths
were set from place-02's cell area.

::

   stage         cells     area_um2    logic     ties      buffers buffer_um2    gates    flops
   floorplan     51329       765557    51327        2        0            0       13     5362
   placement     62987       867430    51327      754    10906        96272       13     5362

   u_butterfly.v_re_2[37]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.68    6.73   -0.05 (VIOLATED)
   u_fir.group_sum_im[44]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.72    6.73   -0.01 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - placed cells
     - 63,541
     - 62,987
   * - WNS / TNS (ns)
     - -0.10 / -0.25
     - -0.05 / -0.06
   * - hold WNS at fast (ns)
     - -0.70
     - -0.71
   * - plan check
     - 3 rules failed
     - all 16 rules pass

The last few picoseconds sit on the butterfly's stage-2 add and the FIR's
Dadda reduction. Unit synthesis gave both more than 0.6 ns of slack, but the
flat ABC run with the area script has no delay target, so it slows every
path down to the longest one it sees. Timing is within the placement target
of -0.36 ns, and repair after the clock tree is where the rest goes.

The plan check passes every rule, including the outline (2,260 by 1,508 um
against 2,262 by 1,508), the spine (312 um against 315) and the channels
(234 um). The densities are FIR band 43.0%, spine 45.0%, channels 27.5 to
45.3%, ECO areas 30.5 and 17.8% (limit 60%) and pin-edge strips at most 35%
(limit 65%). Hold was not repaired and nothing was routed. `signoff --early`
on the placed database passed lock, sdc, constrained and exceptions.
