# Overflow ECO: revision A's routed database patched into revision B,
# legalized, routed incrementally, repaired on the new cells and written out.
# ECO_INPUT names the input database and ECO_WORK the scratch folder.

set input $::env(ECO_INPUT)
set work $::env(ECO_WORK)
set results $::env(RESULTS_DIR)
file mkdir $work $results $::env(REPORTS_DIR)
set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]

# load.tcl reads its database from RESULTS_DIR
set corners {slow typ fast}
set input_db [file tail $input]
set ::env(RESULTS_DIR) [file dirname [file normalize $input]]
source $::env(FLOW_DIR)/load.tcl
set ::env(RESULTS_DIR) $results
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set routed [routed_database]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
set record [open $::env(REPORTS_DIR)/6_eco.txt w]

# Timing before
if { $routed } {
  extract before $input
} else {
  estimate_parasitics -placement
}
record_line [format "before: %s" [timing_figures]]

# Netlist patch
remove_fillers
if { $routed } {
  global_route -start_incremental
}
set before_nets [net_signatures]
set before_places [cell_places]
write_verilog $work/before.v
write_places $work/before.places
exec $python $::env(FLOW_DIR)/eco_patch.py $::env(ECO_BASE_NETLIST) $::env(ECO_NETLIST) \
  $work/before.v $work/before.places $work/patch.tcl $work/patch.txt >@ stdout 2>@ stderr
set tight [tight_patch_nets $work/patch.tcl]
record_line "nets that the patch loads with setup slack under $isolate_slack_limit ns: [dict size $tight]"
apply_patch $work/patch.tcl
record_line "isolation buffers: [isolate_new_loads $tight]"
# Revision B's own crossing names cells that only the patch adds.
read_constraints $::env(FLOW_DIR)/../constraints/rumilly_eq_eco.sdc
write_verilog $work/patched.v
# The spare cells are in no synthesis of the RTL and drive nothing, so their
# registers are not compared.
exec $python $::env(FLOW_DIR)/eco_logic.py check $::env(ECO_NETLIST) $work/patched.v \
  --before $work/before.v --names $::env(ECO_BASE_NETLIST) --work $work/check --ignore {port:scan_out*} --ignore {*:spare_*} >@ stdout 2>@ stderr
set fp [open $work/patch.txt]
foreach line [split [string trim [read $fp]] \n] {
  record_line $line
}
close $fp

# Legal placement of the new cells
# Every cell that was placed before is locked, so that the detailed placer
# moves only the new ones.
set locked [lock_cells $before_places]
legalize
unlock_cells $locked
global_connect
record_line [placement_changes $before_places]

# Incremental global route
set changed [destroy_changed_wires $before_nets]
record_line "nets rerouted: $changed"
if { $routed } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
} else {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
}

# Check run on an unrouted database: repair on global-route parasitics
if { !$routed } {
  estimate_parasitics -global_routing
  record_line [format "after global route: %s" [timing_figures]]
  repair_new_cells $before_places global_routing
  estimate_parasitics -global_routing
  record_line [format "after repair: %s" [timing_figures]]
  record_line [placement_changes $before_places]
  write_db $work/eco_unrouted.odb
  close $record
  exit
}

# Detailed route and antennas
route_and_repair_antennas
write_db $work/routed.odb
extract routed $work/routed.odb
record_line [format "after routing: %s" [timing_figures]]

# Timing repair on the new cells, then their nets routed again
# ECO_REPAIR=0 leaves it out, which saves a second incremental route.
if { ![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) } {
  remove_fillers
  repair_new_cells $before_places extracted
  route_and_repair_antennas
  write_db $work/after.odb
  extract after $work/after.odb
  if { [routed_hold_pass $before_places] } {
    write_db $work/after_hold.odb
    extract after_hold $work/after_hold.odb
  }
} else {
  record_line "timing repair of the new cells left out (ECO_REPAIR=0)"
}

# Final checks
record_line [format "after: %s" [timing_figures]]
record_line [placement_changes $before_places]
record_line [write_frozen_exceptions $before_places $::env(REPORTS_DIR)/frozen_exceptions.toml]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt]
set violations [drc_count $::env(REPORTS_DIR)/6_eco_drc.rpt]
record_line "antenna nets $antennas, router DRC violations $violations"
write_verilog $work/final.v
exec $python $::env(FLOW_DIR)/eco_logic.py check $::env(ECO_NETLIST) $work/final.v \
  --before $work/before.v --names $::env(ECO_BASE_NETLIST) --work $work/check_final --ignore {port:scan_out*} --ignore {*:spare_*} >@ stdout 2>@ stderr
close $record
if { $antennas > 0 || $violations > 0 } {
  error "ECO routing is not clean: $antennas antenna nets, $violations DRC violations"
}

# The final database keeps no partial blockage, and the gaps under them
# get their fill (flow/drop_keep_outs.tcl).
# The fill of the last route is taken out first: placed again around it,
# the new fill overlapped it (DPL-0033).
source $::env(FLOW_DIR)/drop_keep_outs.tcl
remove_fillers
drop_partial_blockages
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if { [regexp {violation|\[ERROR} $log] } {
  error "the placement is not legal"
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
