# Hand-off views of one revision: present, not empty, and read back
# Run by OpenSTA. Every problem is listed before the script fails.

set folder $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set problems {}

proc file_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Pins of the abstract
set lef_pins {}
if { [file exists $folder/$design.lef] } {
  foreach {match pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} [file_text $folder/$design.lef]] {
    lappend lef_pins $pin
  }
}

# Liberty read back
# Each view is read in a session of its own, since OpenSTA takes later
# libraries with the same cell as corners of the first and warns where
# their arcs differ. It must be read without an error or a warning, and
# its cell must have exactly the pins of the abstract.
proc read_back { view } {
  global folder design lef_pins
  set library [file rootname $view]
  sta::redirect_string_begin
  set failed [catch { read_liberty $folder/$view } message]
  set log [sta::redirect_string_end]
  if { $failed } {
    return "$view can't be read: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
  if { [llength $warnings] > 0 } {
    return "$view read with [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  if { [llength [get_lib_cells -quiet $library/$design]] != 1 } {
    return "$view has no cell $design in library $library"
  }
  set liberty_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if { ![$pin is_bus] } {
      lappend liberty_pins [get_name $pin]
    }
  }
  set missing [lmap pin $lef_pins { expr { $pin in $liberty_pins ? [continue] : $pin } }]
  set extra [lmap pin $liberty_pins { expr { $pin in $lef_pins ? [continue] : $pin } }]
  if { [llength $missing] > 0 || [llength $extra] > 0 } {
    return "$view lacks [llength $missing] pins of the abstract ([lrange $missing 0 3]) and has [llength $extra] others ([lrange $extra 0 3])"
  }
  puts "$view: cell $design with [llength $liberty_pins] pins"
  return ""
}

if { [info exists ::env(HANDOFF_LIBERTY)] } {
  set problem [read_back $::env(HANDOFF_LIBERTY)]
  if { $problem != "" } {
    puts $problem
    exit 1
  }
  exit 0
}
# Every view present and not empty
set views [list $design.gds $design.v $design.lef]
foreach corner $corners {
  lappend views $design\_$corner.spef
}
foreach mode $modes {
  lappend views $design\_$mode.sdc
  foreach corner $corners {
    lappend views $design\_$mode\_$corner.lib
  }
}
foreach view $views {
  if { ![file exists $folder/$view] } {
    lappend problems "$view is missing"
  } elseif { [file size $folder/$view] == 0 } {
    lappend problems "$view is empty"
  }
}

# Contents that each view must hold
# grep reads only as far as the first match, which matters for the SPEF.
proc require_text { view pattern what } {
  global folder problems
  if { [file exists $folder/$view] && [catch { exec grep -q -m 1 -E $pattern $folder/$view }] } {
    lappend problems "$view holds no $what"
  }
}
require_text $design.v "^module $design\\b" "module $design"
require_text $design.lef "^MACRO $design\\s*$" "MACRO $design"
foreach corner $corners {
  require_text $design\_$corner.spef {^\*D_NET } "net parasitics"
}
foreach mode $modes {
  require_text $design\_$mode.sdc {^create_clock } "clock"
}

foreach view [lsearch -all -inline -glob $views *.lib] {
  if { ![file exists $folder/$view] || [file size $folder/$view] == 0 } {
    continue
  }
  set ::env(HANDOFF_LIBERTY) $view
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] } output] } {
    regsub {\s*child process exited abnormally$} $output {} output
    lappend problems [lindex [split [string trim $output] \n] end]
  } else {
    puts [string trim $output]
  }
  unset ::env(HANDOFF_LIBERTY)
}

if { [llength $problems] > 0 } {
  puts "FAIL hand-off views in $folder:\n  [join $problems "\n  "]"
  exit 1
}
puts "PASS hand-off views in $folder: [llength $views] files"
