# Deliberate fault for the supply check, in a copy of the grid database: the
# VDD rail segment nearest the core's middle loses every via that lands on it, so
# the cells along it lose their only way to the TopMetal1 straps and the
# ring. The rails of the other rows and all straps stay in place.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Rail segment nearest the middle
set rail NULL
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] != "Metal1" || [$box getDX] < 100000 } {
      continue
    }
    if { $rail == "NULL" || abs([$box yMin] - $middle) < abs([$rail yMin] - $middle) } {
      set rail $box
    }
  }
}
if { $rail == "NULL" } {
  error "no VDD rail segment on Metal1 of 100 um or more"
}
set low [$rail yMin]
set high [$rail yMax]

# Vias that land on the rail
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if { ![$box isVia] || [$box yMax] <= $low || [$box yMin] >= $high
         || [$box xMax] <= [$rail xMin] || [$box xMin] >= [$rail xMax] } {
      continue
    }
    set via [expr { [$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia] }]
    if { [$via getBottomLayer] != "NULL" && [[$via getBottomLayer] getName] == "Metal1" } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if { $removed == 0 } {
  error "no via lands on the VDD rail at y [expr { $low / 1000.0 }] um"
}
puts "removed $removed vias from the VDD rail at y [expr { $low / 1000.0 }] to [expr { $high / 1000.0 }] um"
write_db $::env(BAD_DB)
