# Macro rows
# The west column stands against the FIR band with its halo, the east column
# against the core's east edge. Rows are stacked from the north edge down with
# equal channels between rows whose pins face each other, and back-to-back
# rows stand the strap gap apart.

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set rows_height 0.0
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  set height($name) [microns [[[find_macro $west $west_master] getMaster] getHeight]]
  set rows_height [expr { $rows_height + $height($name) }]
}
set channel [expr { ($core_y1 - $core_y0 - $rows_height - 2 * $plan(row_gap)) / 3.0 }]
puts [format "Macro rows: channels %.2f um" $channel]

# Corners are put on the Metal2 and Metal3 track grid.
proc on_grid { value pitch } {
  return [expr { $pitch * floor($value / $pitch + 1e-6) }]
}

set west_x [on_grid [expr { $core_x0 + $plan(fir_band) + $plan(fir_halo) }] 0.48]
set top $core_y1
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  set bottom [expr { $top - $height($name) }]
  set y [on_grid $bottom 0.42]
  set orientation $plan(orientation,$side)

  set inst [find_macro $west $west_master]
  place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation $orientation -exact

  set inst [find_macro $east $east_master]
  set east_x [on_grid [expr { $core_x1 - [microns [[$inst getMaster] getWidth]] }] 0.48]
  place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation $orientation -exact

  # Rows with pins facing south have a channel below them, the others the
  # strap gap (or the core's south edge).
  if { $side == "south" } {
    set top [expr { $bottom - $channel }]
  } else {
    set top [expr { $bottom - $plan(row_gap) }]
  }
}

# Rows are cut under the macros only: halos are placement blockages, so
# that the pin edges keep their rows.
cut_rows
