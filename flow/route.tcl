# Detailed route: fill, routing and antenna repair.

set input_db 5_1_grt.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/legalize.tcl
set block [ord::get_db_block]

# Global route's verdict
set gate [open $::env(REPORTS_DIR)/5_1_route_gate.txt]
set verdict [split [string trim [read $gate]] \n]
close $gate
# ROUTE_DESPITE_GATE, with a reason, routes a design that missed the
# conditions, so that its routed figures can be judged. The miss and the
# reason stay in the log and in 5_2_route_gate.txt.
if { [lindex $verdict end] != "ready" } {
  if { ![info exists ::env(ROUTE_DESPITE_GATE)] || $::env(ROUTE_DESPITE_GATE) == "" } {
    error "global route is not ready for detailed routing: [lindex $verdict 0]"
  }
  set note "routed although global route was not ready ([lindex $verdict 0]): $::env(ROUTE_DESPITE_GATE)"
  puts "WARNING $note"
  set file [open $::env(REPORTS_DIR)/5_2_route_gate.txt w]
  puts $file $note
  close $file
}

# Fill
# No decap cells: the kit's decaps next to routed wires broke spacing, and
# fill placed before routing comes out clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each repair needs another detailed route, so only a few rounds are run.
for { set round 0 } { $round < 2 && [check_antennas] } { incr round } {
  remove_fillers
  unset_dont_touch [get_nets sram_read_*]
  lift_partial_blockages
  repair_antennas -ratio_margin 10
  restore_partial_blockages
  set_dont_touch [get_nets sram_read_*]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
