# Global route: antenna cells at the SRAMs, routing with the layer
# adjustments, repair on routed parasitics and antenna repair.

set input_db 4_cts.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/legalize.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Antenna cells at the SRAM inputs
# The SRAM abstracts carry no antenna values, so the router and
# repair_antennas don't see the gates behind an SRAM input. Every net into an
# SRAM gets a diode beside the SRAM pin. The SRAM outputs each drive a read
# buffer just off the pin, whose short net needs none.
# Tie-driven inputs get none either: the tie cell's output diffusion already
# discharges the net. With diodes there, the router joined three of them to
# a shared tie net by Via1 cuts on their pin shapes alone, and the extraction
# then left those pins without parasitics.
proc tie_driven { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set skipped 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || ![$term isInputSignal] } {
      continue
    }
    if { [tie_driven $net] } {
      incr skipped
      continue
    }
    lassign [$term getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode "antenna_sram_$count"]
    incr count
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
puts "Antenna cells at SRAM inputs: $count, tie-driven inputs left without: $skipped"
global_connect
legalize

# Global route
# Metal2 and Metal3 keep more of their tracks than the usual 0.65 and 0.5:
# with those the first pass needed 14 extra iterations to clear overflow at
# the west end of the north channel, and the repair's reroute failed there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

# Slack after each step
proc report_step { step } {
  estimate_parasitics -global_routing
  puts "Slack after $step"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -corner slow -path_delay max -group_path_count 3 -format end
}
proc reroute { name } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_$name.rpt
}
report_step "global route"

# Repair on routed parasitics
# Electrical rules first, then setup, then hold with a setup margin that
# routed parasitics leave alone. Setup repair sizes, swaps pins and clones
# only: buffering on these parasitics strung rebuffer cells in series.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
report_step "electrical repair"
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone" -setup_margin 0.05
report_step "setup repair"
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2
report_step "hold repair"
legalize
reroute repair

# Antennas, then the nets they changed
# The SRAM read nets are kept from timing repair, which would remove their
# buffers, but repair_antennas may need to put a diode on one.
# Its detailed placement of the diodes would treat the strips and ECO areas
# as hard blockages and push their cells out, up to 400 um in the first
# tries, which left small gates driving 0.4 to 0.7 pF (-10 ns). The partial
# blockages are lifted while it runs.
unset_dont_touch [get_nets sram_read_*]
lift_partial_blockages
repair_antennas -iterations 5 -ratio_margin 10
check_placement
restore_partial_blockages
set_dont_touch [get_nets sram_read_*]
report_step "antenna repair"
# Once repair_antennas has run, the resizer stops with EST-0104 on
# global-route parasitics, inside the incremental route or not, so this
# repair of what the diodes changed reads placement parasitics.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone" -setup_margin 0.05
legalize
reroute antenna
report_step "incremental route"
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# Timing at both corners
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Conditions for detailed routing
# Detailed routing starts only with hold met and setup at the slow corner
# within 2% of the clk_core period on these parasitics. Global route has
# already stopped on any overflow. route.tcl reads the verdict.
set setup_slack [expr { 1e9 * [sta::worst_slack_cmd max] }]
set hold_slack [expr { 1e9 * [sta::worst_slack_cmd min] }]
set setup_floor [expr { -0.02 * 7.27 }]
set ready [expr { $setup_slack >= $setup_floor && $hold_slack >= 0.0 }]
set gate [open $::env(REPORTS_DIR)/5_1_route_gate.txt w]
puts $gate [format "setup %.3f ns (at least %.3f), hold %.3f ns (at least 0), overflow 0" \
  $setup_slack $setup_floor $hold_slack]
puts $gate [expr { $ready ? "ready" : "not ready" }]
close $gate
