# Libraries, database, constraints and parasitics for one stage of the flow.
# The caller sets input_db to a database under RESULTS_DIR.

define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/$input_db

# A constraint that matches nothing stops the flow. OpenSTA only warns about
# it, so the warnings are caught while the SDC is read.
proc read_constraints { sdc_file } {
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc_file } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    error "reading $sdc_file failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if { [llength $misses] > 0 } {
    error "[llength $misses] constraints in $sdc_file match nothing:\n[join $misses \n]"
  }
}

read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)

# Signal and clock routing stays off TopMetal2, which belongs to the chip.
if { [[ord::get_db_block] getRows] != {} } {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
