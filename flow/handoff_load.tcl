# Libraries and parasitics of the hand-off corners

set handoff_libraries(slow_1p08V_125C) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(ADDITIONAL_SLOW_LIBS)]
set handoff_libraries(typ_1p20V_25C) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}$::env(ADDITIONAL_TYP_LIBS)]
set handoff_libraries(fast_1p32V_m40C) [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}$::env(ADDITIONAL_FAST_LIBS)]

# A SPEF name that OpenSTA can't find on the database would leave its net
# without parasitics, with no more than a warning, so any warning stops here.
proc read_parasitics { corner args } {
  set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
  utl::teeStringBegin
  set failed [catch { read_spef {*}$args $spef } message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
  if { $failed || [llength $warnings] > 0 } {
    error "reading $spef failed: $message [lrange $warnings 0 4]"
  }
}
