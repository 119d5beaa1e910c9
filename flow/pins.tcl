# Pins in the agreed order
# West pins are on Metal3, centred on mid-height, 12 tracks apart. North pins
# are on Metal2 above the FIR band, 8 tracks apart from its west end.

source $::env(FLOW_DIR)/pin_order.tcl

set west_pins [expand_buses $west_pins]
set north_pins [expand_buses $north_pins]

set ports {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] ni {POWER GROUND} } {
    lappend ports [$term getName]
  }
}
foreach pin [concat $west_pins $north_pins] {
  if { $pin ni $ports } {
    error "pin order names $pin, which is not a port"
  }
}
foreach port $ports {
  if { $port ni $west_pins && $port ni $north_pins } {
    error "port $port has no place in the pin order"
  }
}

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

set pitch [expr { 12 * 0.42 }]
set y [expr { 0.42 * round(($die_y1 / 2 + $pitch * ([llength $west_pins] - 1) / 2) / 0.42) }]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr { $y - $pitch }]
}

set pitch [expr { 8 * 0.48 }]
set x [expr { 0.48 * round(($core_x0 + 8) / 0.48) }]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_y1] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
if { $x - $pitch > $core_x0 + $plan(fir_band) } {
  error "north pins reach past the FIR band"
}
