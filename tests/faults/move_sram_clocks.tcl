# Deliberate fault for the clock report: every SRAM clock pin moved onto the
# register leaf with the latest arrival, in a copy of the database, so that
# the SRAMs are clocked late instead of early and that leaf is overloaded.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(GOOD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set latest NULL
set latest_time -1
set sram_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if { [[[$term getInst] getMaster] isBlock] } {
    lappend sram_pins $term
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if { $time > $latest_time } {
    set latest $term
    set latest_time $time
  }
}
set leaf_net [$latest getNet]
foreach term $sram_pins {
  $term disconnect
  $term connect $leaf_net
}
puts "moved [llength $sram_pins] SRAM clock pins onto [$leaf_net getName], arrival $latest_time ns"
write_db $::env(BAD_DB)
