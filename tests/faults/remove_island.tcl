# Deliberate fault for the plan check: the tenth spare island and every
# island within 250 um of it are removed with their tie nets from a copy of
# the placed database. The islands overlap in reach, so one alone leaves
# every square covered.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set centre [$block findInst spare_10_flop_0]
if { $centre == "NULL" } {
  error "no island spare_10 to remove"
}
lassign [$centre getLocation] cx cy
set islands {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_flop_0$} [$inst getName] -> island] } {
    lassign [$inst getLocation] x y
    if { hypot($x - $cx, $y - $cy) <= 250000 } {
      lappend islands $island
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_} [$inst getName] -> island] || $island ni $islands } {
    continue
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    $term disconnect
    if { $net != "NULL" && [string match spare_*_tie_* [$net getName]] && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "removed $removed cells of islands [join $islands {, }]"
write_db $::env(BAD_DB)
