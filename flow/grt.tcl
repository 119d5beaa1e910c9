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

# Antenna cells at the SRAMs
# The SRAM abstracts carry no antenna values, so the router and
# repair_antennas see neither their gates nor their drivers. Every net into an
# SRAM gets a diode beside the SRAM pin, and every gate that an SRAM drives a
# diode beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode { net term } {
  global block diode count
  lassign [$term getAvgXY] found x y
  set inst [odb::dbInst_create $block $diode "antenna_sram_$count"]
  incr count
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$term isInputSignal] } {
      add_diode $net $term
    } elseif { [$term isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          add_diode $net $load
        }
      }
    }
  }
}
puts "Antenna cells at SRAM pins: $count"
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

# Repair on routed parasitics
report_step "global route"
# Electrical repair only
# Timing repair on routed parasitics did more harm than good here. Sizing
# gained 0.24 ns in 10 minutes, and hold repair then put delay cells on paths
# with setup misses (the APB readback to -7.3 ns, a status counter to -15.3 ns
# after antenna repair). Setup and hold are left to the repair after the
# tree and to an ECO on the routed database.
repair_design -slew_margin 10 -cap_margin 10
report_step "electrical repair"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

# Antennas
report_step "incremental route"
repair_antennas -iterations 5 -ratio_margin 10
check_placement
report_step "antenna repair"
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
