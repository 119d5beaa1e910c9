# Final database, DEF, netlist and constraints for the GDS and sign-off.

set input_db 5_2_route.odb
source $::env(FLOW_DIR)/load.tcl

utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if { [regexp {violation|\[ERROR} $log] } {
  error "the placement is not legal"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
