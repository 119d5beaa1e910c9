# Supply checks of the power grid, for the grid stage and any later database.
# check_supply stops with every problem found: a supply pin off its net, an
# open in the VDD or VSS grid, or an SRAM without its Metal5 straps.

proc check_supply { report_prefix strap_pitch } {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set problems {}

  # Supply pins on their nets
  set pins [dict create VDD 0 VSS 0]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set net [$term getNet]
      if { $net == "NULL" } {
        lappend problems "supply pin $name is not connected"
      } elseif { [$net getName] != $expected } {
        lappend problems "supply pin $name is on [$net getName], not $expected"
      } else {
        dict incr pins $expected
      }
    }
  }
  puts "Supply pins: [dict get $pins VDD] on VDD, [dict get $pins VSS] on VSS"

  # Grid connectivity
  # check_power_grid takes every shape of one macro pin as one node, so an
  # SRAM pin reached by a single via stack passes. The strap count below
  # covers that case.
  foreach net_name {VDD VSS} {
    utl::teeStringBegin
    set failed [catch { check_power_grid -net $net_name -error_file ${report_prefix}_$net_name.rpt } message]
    set log [utl::teeStringEnd]
    if { $failed || [regexp {\[(WARNING|ERROR) PSM-} $log] } {
      set shapes [regexp -all {PSM-0038\]} $log]
      set unfed [lsort -unique [regexp -all -inline {Unconnected instance \S+} $log]]
      set unfed [lmap line $unfed { lindex $line 2 }]
      lappend problems "the $net_name grid is not connected ($message): $shapes unconnected shapes reported,\
        [llength $unfed] supply pins unfed[expr { [llength $unfed] ? " ([join [lrange $unfed 0 7] {, }])" : "" }]"
    }
  }

  # Metal5 straps over the SRAMs
  # The SRAM grid puts a strap of each net in every started strap pitch of
  # a macro's height: 6 on the two-port macros and 5 on the single-port
  # ones. A strap is a Metal5 shape whose middle lies over the macro and
  # that spans at least half its width.
  set straps [dict create]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "Metal5" } {
          dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set sram_count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr sram_count
    set macro [$inst getBBox]
    set needed [expr { int(ceil([$macro getDY] / ($strap_pitch * $units))) }]
    foreach net_name {VDD VSS} {
      set count 0
      foreach strap [expr { [dict exists $straps $net_name] ? [dict get $straps $net_name] : {} }] {
        lassign $strap x0 y0 x1 y1
        set middle [expr { ($y0 + $y1) / 2 }]
        set span [expr { min($x1, [$macro xMax]) - max($x0, [$macro xMin]) }]
        if { $middle > [$macro yMin] && $middle < [$macro yMax] && 2 * $span >= [$macro getDX] } {
          incr count
        }
      }
      if { $count < $needed } {
        lappend problems "[$inst getName] has $count Metal5 $net_name straps, at least $needed expected"
      }
    }
  }
  puts "SRAM straps: $sram_count macros checked at a pitch of $strap_pitch um"

  if { [llength $problems] > 0 } {
    error "supply check failed:\n[join $problems \n]"
  }
  puts "Supply check: supply pins, both grids and the SRAM straps pass"
}
