# Global placement and scan chains stitched by location.

set input_db 2_2_pdn.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# Global placement
global_placement -density 0.60 -routability_driven -timing_driven

# Scan chains
# Seven chains on clk_core and one on pclk, so that no chain mixes clocks.
source $::env(FLOW_DIR)/scan_chains.tcl
stitch_scan_chains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core pclk} 15.0

write_db $::env(RESULTS_DIR)/3_1_global.odb
