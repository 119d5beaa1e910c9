Own checks on bad inputs: utilization, supply and clock report
==============================================================

Three of the own checks had never been seen to fail where it mattered. The
utilization report read 0.0% for both ECO areas and every pin-edge strip on
the final database of run signoff-01 and passed. The supply check of the
grid stage passed on a grid with 625 Metal5 VDD shapes removed. The clock
report read the slow corner's SPEF for both corners. We worked on copies of
the grid, placed and tree databases of the current rebuild (2_2_pdn, 3_place
and 4_cts). No routed database existed, so nothing here ran on one.

Utilization
-----------

The report divides the cell area in a region by the region's free area, and
it gave 0.0% whenever the free area was zero, with no line to say so. A region
has no free area when hard blockages cover it, and the strips and ECO areas
are exactly the regions under the floorplan's partial blockages. A copy of
the tree database with those 14 partial blockages recreated as hard ones (as
a legalization that lost their densities would leave them) gives the record's
symptom line for line with the old script:

::

   INFO region eco_north                   695 cells      12472 um2 of          0 um2 free    0.0%
   INFO region strip,u_fft_rx_ram0         473 cells       9711 um2 of          0 um2 free    0.0%
   PASS region_density             every plan region at most 70% of its free area
   PASS eco_areas                  eco_north 0.0%, eco_south 0.0%, limit 60%

We could not make the routing-stage steps produce that state. On the tree
database, then after the SRAM antenna cells, legalize, filler_placement and
write_db of the later stages, the 14 partial blockages keep 65% and 55%, and
the figures move only by the 3,156 antenna cells:

.. list-table::
   :header-rows: 1

   * - Database
     - Blockages (hard, 65%, 55%)
     - Core free area (um2)
     - Cells of the free area
     - eco_north
     - eco_south
     - strip of fft_rx_ram0
   * - 4_cts
     - 20, 12, 2
     - 2,308,807
     - 41.1%
     - 34.0%
     - 19.2%
     - 55.3%
   * - after antenna cells, legalize, fill, write_db
     - 20, 12, 2
     - 2,308,807
     - 41.8%
     - 34.0%
     - 19.2%
     - 64.6%
   * - 14 partial blockages hard (planted)
     - 34, 0, 0
     - 2,040,088
     - 46.5%
     - no free area
     - no free area
     - no free area

Global and detailed routing, repair_antennas and the routed repair were not
run. The record's 41.3% over the core also does not fit hard strips, which
would have taken 269,000 um2 off the free area and given at least 45%. So the
cause on the routed database is still open. What is fixed is that the report
can no longer pass on such a reading. It now checks the 34 blockages of the
plan by box and density (keep_outs), fails any region without free area or
without a cell (region_figures), and leaves no density it cannot compute
out of region_density and eco_areas. On the planted copy:

::

   FAIL keep_outs                  strip,u_fft_rx_ram0 is at 0%, not at 65%; ... eco_north is at 0%, not at 55%; ...
   FAIL region_figures             no density for eco_north (0 um2 free, 695 cells), eco_south (0 um2 free, 404 cells), ...
   FAIL region_density             14 regions cannot be judged
   FAIL eco_areas                  eco_north cannot be judged, eco_south cannot be judged, limit 60%

On the placed and tree databases, and after the later-stage steps, every
rule passes. The next routed database will name the cause in keep_outs or
region_figures.

Supply
------

The earlier attempt removed the Metal5 wires but left the vias. At the east
end of every SRAM strap the via4 onto the Metal4 pin and the via5 to the
TopMetal1 strap overlap on Metal5 (1169.87 to 1174.29 um and 1168.66 to
1170.86 um on fft_rx_ram0), so each macro stayed fed through those stacks.
check_power_grid also takes every shape of one macro pin as one node, so one
stack is enough for the whole pin. The check was right that nothing was open.
With the six straps over fft_rx_ram0 and their 240 via4 and 60 via5 cuts
removed, it fails as it should:

::

   [WARNING PSM-0039] Unconnected instance u_fft_rx_ram0.u_macro/VDD! at location (829.015um, 1422.295um).
   [WARNING PSM-0039] Unconnected instance u_fft_rx_ram0.u_macro/VDDARRAY! at location (829.015um, 1484.970um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The check lines of pdn.tcl fail on that copy and on one with VDDARRAY! taken
off VDD, and pass on the copy with only the straps removed. They have two
gaps. check_power_grid only sees instances on the net, and at the grid stage
no standard cell is placed, so it only covers the macros. And on 3_place the
repair and tree buffers, ties and hold cells are never connected to a supply:
25,732 supply pins have no net (30,256 on 4_cts) until global_connect in the
global route stage. check_power_grid passes on 3_place regardless, and only
the pin check finds them:

::

   supply pin wire27932/VDD is not connected

flow/supply_check.tcl holds the improved check as check_supply. It covers
every supply pin on its own net (VDD for power, VSS for ground),
check_power_grid on both nets, and a count of the Metal5 straps of each net
over every SRAM (6 on the two-port macros, 5 on the others). It fails on all
three bad copies with the lines below, passes on the grid database, and fails
on 3_place for the pins above.

::

   the VDD grid is not connected (PSM-0069): 72 unconnected shapes reported, 2 supply pins unfed (u_fft_rx_ram0.u_macro/VDD!, u_fft_rx_ram0.u_macro/VDDARRAY!)
   u_fft_rx_ram0.u_macro has 0 Metal5 VDD straps, at least 6 expected
   supply pin u_fft_rx_ram0.u_macro/VDDARRAY! is not connected

Clock report
------------

The report now reads SPEF_SLOW and SPEF_FAST, each with read_spef -corner,
and estimates both corners when neither is set. It fails when only one is
set, when both name the same file, when a file can't be read, when the older
SPEF variable is set, and when a file lacks a net of the database that has a
driver and a load. On the tree database, SPEF files written by
estimate_parasitics give the same figures as the estimate. With the fast
file's capacitance tripled, only the fast rows move (clk_core register mean
1.609 to 2.639 ns, slow unchanged at 2.966 ns), so each corner reads its own
file. Two things in OpenSTA surprised us. report_parasitic_annotation counts
the first corner only. Parasitics read with -name are counted there, but
timing ignores them (the pclk skew read 0.000 ns). So the coverage check
reads the SPEF file itself. With the clock tree's 1,187 nets left out of the
fast file:

::

   FAIL parasitics                 the fast SPEF fast_without_tree.spef lacks 1187 of 66929 loaded nets (clknet_leaf_234_clk_core_regs, ...)
   FAIL parasitics                 SPEF_FAST is not set, while SPEF_SLOW names .../estimated_slow.spef

What failed or went unchecked
-----------------------------

The cause of the 0.0% reading on the routed database was not found, and
nothing ran on a routed database. The clock report's coverage check has only
seen SPEF files written by estimate_parasitics. A file that the sign-off
command extracts may leave out nets with no wire, and the check would then
fail on them. The placed and tree databases carry unconnected supply pins,
and the CI flow has no supply check after placement. The strap count takes
the SRAM grid's pitch as an argument and does not check the vias under each
strap.
