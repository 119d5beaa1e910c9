# ORFS synthesis with a required time for ABC's mapper
# ORFS's ABC scripts give the mapper no required time, so its area recovery
# slows every path down to the longest one (a 41-bit adder of the butterfly
# came out as a 40-level carry chain). The stock synthesis runs unchanged,
# with its ABC script swapped for flow/abc_delay.script, which passes
# ABC_CLOCK_PERIOD_IN_PS to map, upsize and dnsize.
proc use_delay_script { args } {
  set index [lsearch -exact $::abc_args -script]
  if { $index >= 0 && [lindex $::abc_args [expr { $index + 1 }]] != "$::env(FLOW_DIR)/abc_delay.script" } {
    lset ::abc_args [expr { $index + 1 }] $::env(FLOW_DIR)/abc_delay.script
  }
}
trace add variable ::abc_args write use_delay_script
source $::env(SCRIPTS_DIR)/synth.tcl
