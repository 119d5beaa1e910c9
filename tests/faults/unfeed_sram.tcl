# Deliberate faults for the supply check, in a copy of the grid database,
# all on the SRAM of u_fft_rx_ram0 in row R1. FAULT chooses one:
#   grid    its Metal5 VDD straps and the via4 and via5 cuts over it removed
#   straps  its Metal5 VDD straps removed, the via stacks left in place
#   pin     its VDDARRAY! pin taken off VDD
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
if { $fault ni {grid straps pin} } {
  error "unknown FAULT $fault"
}

set sram NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_fft_rx_ram0* [$inst getName]] } {
    set sram $inst
  }
}
if { $sram == "NULL" } {
  error "no SRAM in u_fft_rx_ram0"
}

# Supply pin
if { $fault == "pin" } {
  [$sram findITerm VDDARRAY!] disconnect
  puts "disconnected [$sram getName]/VDDARRAY!"
}

# Straps and vias over the macro
if { $fault != "pin" } {
  set macro [$sram getBBox]
  set removed [dict create]
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if { [$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]
           || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax] } {
        continue
      }
      if { [$box isVia] } {
        set via [expr { [$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia] }]
        if { $fault == "grid" && [regexp {^via[45]_} [$via getName]] } {
          dict incr removed [lindex [split [$via getName] _] 0]
          odb::dbSBox_destroy $box
        }
      } elseif { [[$box getTechLayer] getName] == "Metal5" } {
        dict incr removed Metal5
        odb::dbSBox_destroy $box
      }
    }
  }
  if { ![dict exists $removed Metal5] } {
    error "no Metal5 VDD strap over [$sram getName]"
  }
  puts "removed over [$sram getName]: [join [lmap {kind count} $removed { string cat $count " " $kind }] {, }]"
}
write_db $::env(BAD_DB)
