# PASS, FAIL and INFO lines of the own checks, written to a report that
# ends the run with a failure if any rule failed.

set failures 0
set results {}

proc rule { name passed detail } {
  global failures results
  set verdict [expr { $passed ? "PASS" : "FAIL" }]
  if { !$passed } {
    incr failures
  }
  lappend results [format "%s %-26s %s" $verdict $name $detail]
  puts [lindex $results end]
}

proc info_line { text } {
  global results
  lappend results "INFO $text"
  puts [lindex $results end]
}

proc finish_report { file_name title } {
  global failures results
  set report [open $::env(REPORTS_DIR)/$file_name w]
  puts $report [join $results \n]
  close $report
  if { $failures > 0 } {
    puts "$title: $failures rules failed"
    exit 1
  }
  puts "$title: all rules pass"
}
