# Deliberate fault for the utilization report: a copy of the database in
# which every standard cell has an unconnected twin at its own place, as if
# the logic had come out of synthesis twice its size.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
  lassign [$inst getLocation] x y
  $twin setOrient [$inst getOrient]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr twins
}
puts "placed $twins twin cells"
write_db $::env(BAD_DB)
