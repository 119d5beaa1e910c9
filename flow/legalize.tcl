# Legal placement
# The detailed placer treats every blockage as hard and would empty the
# pin-edge strips and ECO areas, which the global placer filled only to their
# densities. Those blockages are set aside while it runs and the placement
# is checked, and then restored for the later stages.
proc lift_partial_blockages { } {
  global lifted_blockages
  set block [ord::get_db_block]
  set lifted_blockages {}
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
      set box [$blockage getBBox]
      lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
}

proc restore_partial_blockages { } {
  global lifted_blockages
  set block [ord::get_db_block]
  foreach saved $lifted_blockages {
    lassign $saved x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
  }
  set lifted_blockages {}
}

proc legalize { } {
  lift_partial_blockages
  detailed_placement
  utl::teeStringBegin
  check_placement -verbose
  set log [utl::teeStringEnd]
  if { [regexp {violation|\[ERROR} $log] } {
    error "the placement is not legal"
  }
  set problems [macro_problems]
  if { [llength $problems] > 0 } {
    error "illegal macros:\n[join $problems \n]"
  }
  restore_partial_blockages
}
