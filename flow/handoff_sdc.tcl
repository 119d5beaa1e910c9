# Hand-off constraints of one mode, read on the final layout at every corner

source $::env(FLOW_DIR)/handoff_load.tcl
set corners [array names handoff_libraries]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $handoff_libraries($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_parasitics $corner -corner $corner
}

# Mode constraints
# The port budgets count from the mean clock arrival of the built tree, so
# the clocks are propagated before the SDC picks its reference registers.
# A constraint that matches nothing would leave the hand-off SDC short of
# it, so OpenSTA's warning stops the script here.
set ::clock_tree_built 1
foreach sdc_file $::env(MODE_SDC) {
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

# The SDC is written under work/ and moved into place at the end, so a
# failed run leaves no view that make would take as up to date.
set mode_sdc $::env(HANDOFF_DIR)/work/$::env(DESIGN_NAME)_$::env(MODE).sdc
write_sdc -no_timestamp $mode_sdc

# Timing-view constraints
# write_timing_model counts a clock port's driving cell into every arc of
# the view, so the views are written from a copy without the clock ports'
# drivers. The integrator's own clock tree drives those ports.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $mode_sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if { [regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]\s*$} $line -> ports] } {
    set others {}
    foreach port $ports {
      if { $port ni $clock_ports } {
        lappend others $port
      }
    }
    if { [llength $others] < [llength $ports] } {
      incr dropped [expr { [llength $ports] - [llength $others] }]
      if { [llength $others] == 0 } {
        continue
      }
      regsub {\[get_ports [^\]]+\]\s*$} $line "\[get_ports {$others}\]" line
    }
  }
  lappend kept $line
}
if { $dropped != [llength $clock_ports] } {
  error "found $dropped driving cells on the [llength $clock_ports] clock ports in $mode_sdc"
}
set file [open $::env(HANDOFF_DIR)/work/views_$::env(MODE).sdc w]
puts -nonewline $file [join $kept \n]
close $file
file rename -force $mode_sdc $::env(HANDOFF_DIR)/[file tail $mode_sdc]
