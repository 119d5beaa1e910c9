# Power grid: Metal1 rails, TopMetal1 straps north-south with the supply
# pins, a Metal5 and TopMetal1 ring, and Metal5 straps east-west over each SRAM.

set input_db 2_1_floorplan.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Between the macros the rails reach TopMetal1 through stacked vias. Metal5
# straps there would block the stacks of the other net, so Metal5 carries
# straps over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run north-south on Metal4
# at one end of each macro, and VDD! covers only a third of its height. Straps
# every 25.2 um put a VDD strap over VDD! and over VDDARRAY! in either
# orientation, and TopMetal1 crosses them above.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.2 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply checks
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] == "NULL" } {
      error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_2_pdn_$net.rpt } message]
  set log [utl::teeStringEnd]
  if { $failed || [regexp {\[(WARNING|ERROR) PSM-} $log] } {
    error "the $net grid is not connected: $message"
  }
}

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
