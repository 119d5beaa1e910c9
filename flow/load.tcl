# Libraries, database, constraints and parasitics for one stage of the flow.
# The caller sets input_db to a database under RESULTS_DIR.

# Stages time the slow and fast corners. The routed repair also loads the
# typical one, where sign-off judges clock slew and hold too.
if { ![info exists corners] } {
  set corners {slow fast}
}
set corner_libraries(slow) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(ADDITIONAL_SLOW_LIBS)]
set corner_libraries(typ) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}$::env(ADDITIONAL_TYP_LIBS)]
set corner_libraries(fast) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}$::env(ADDITIONAL_FAST_LIBS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libraries($corner) {
    read_liberty -corner $corner $lib
  }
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
# Clock nets start on Metal3, where their long leaf runs have the lower
# resistance and don't gather the Metal2 antenna area of the first pass.
if { [[ord::get_db_block] getRows] != {} } {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
}
