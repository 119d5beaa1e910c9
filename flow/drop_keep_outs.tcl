# The partial blockages over the pin-edge strips and ECO areas steer
# placement only. The filler placer treats them as hard, which left the
# cells under them without fill between them (NWell and pSD notches at the
# kit's DRC), and a placement check counts every cell under one as out of
# its row. The final database fills those gaps and keeps none of them.
proc drop_partial_blockages { } {
  set dropped 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
      odb::dbBlockage_destroy $blockage
      incr dropped
    }
  }
  puts "Partial blockages dropped: $dropped"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
