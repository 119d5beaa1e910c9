# Deliberate fault for the utilization report: in a copy of the database,
# the partial blockages over the pin-edge strips and ECO areas are recreated
# as hard ones, as a legalization that lost their densities would leave them.
# Those regions then have no free area left to measure.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set hardened 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr hardened
  }
}
if { $hardened == 0 } {
  error "no partial blockage in [file tail $::env(GOOD_DB)]"
}
puts "recreated $hardened partial blockages as hard ones"
write_db $::env(BAD_DB)
