# The supply check must fail on BAD_DB with a line matching EXPECTED. A pass,
# or a failure for any other reason, fails this script.
read_db $::env(BAD_DB)
source $::env(FLOW_DIR)/supply_check.tcl

if { ![catch { check_supply $::env(REPORTS_DIR)/supply_fault 25.2 } message] } {
  error "the supply check passed on [file tail $::env(BAD_DB)]"
}
puts $message
if { ![regexp -line -- $::env(EXPECTED) $message] } {
  error "the supply check failed on [file tail $::env(BAD_DB)], but not with '$::env(EXPECTED)'"
}
puts "PASS the supply check failed on [file tail $::env(BAD_DB)] with '$::env(EXPECTED)'"
