# Deliberate fault for the plan check: acc_p0 moved 400 um west beside acc_x0,
# as row R5 was first drawn (DR5), in a copy of the placed database.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match u_acc_p_ram0* [$inst getName]] && [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x - 400000 }] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName] from $x to [expr { $x - 400000 }]"
  }
}
write_db $::env(BAD_DB)
