# Spare cells for metal-only changes
# Islands of spare gates stand in the standard-cell area after global
# placement. One island goes beside each unit that a late change is most
# likely to touch, then more go, one at a time, where the most logic is still
# beyond the reach of every island. Every input of a spare is tied, at most
# eight loads to a tie, and the outputs stay open.

# Island contents, in the order the cells are made
set spare_contents {
  flop  sg13g2_sdfrbpq_1     2
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  inv   sg13g2_inv_1         2
  aoi21 sg13g2_a21oi_1       1
  oai21 sg13g2_o21ai_1       1
  mux2  sg13g2_mux2_1        1
  xor2  sg13g2_xor2_1        1
  buf   sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 1
}

# Units that get an island of their own within 100 um, found by instance
# name. The accumulator's adders serve both banks, one adder for each sum.
set spare_targets {
  tap_loop   {u_tap_loop.busy* u_tap_loop.swap_* u_tap_loop.difference_valid* u_tap_loop.load_valid*}
  accum_x_re {u_accum.u_x_re_adder*}
  accum_x_im {u_accum.u_x_im_adder*}
  accum_p    {u_accum.u_p_adder*}
  apb_regs   {u_apb_regs.*}
}
set spare_reach 150.0
set spare_target_reach 100.0
set spare_tie_loads 8
set spare_margin 40.0
set spare_spread 10.0
set spare_bin 30.0

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc spare_island_of { inst } {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> island] } {
    return [scan $island %d]
  }
  return ""
}

# Standard cells that carry logic, as the cell counts take them: no macro,
# fill, tap, antenna cell, tie, buffer, delay cell or spare. Placement adds
# buffers after the islands stand, but no logic away from the logic already
# there.
proc is_logic_cell { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isFiller]
                 && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
                 && ![regexp {^sg13g2_(tie|buf|clkbuf|dlygate)} [$master getName]]
                 && ![is_spare $inst] }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([microns [$box xMin]] + [microns [$box xMax]]) / 2 }] \
               [expr { ([microns [$box yMin]] + [microns [$box yMax]]) / 2 }]]
}

proc spare_target_centre { patterns } {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lassign [inst_centre $inst] cx cy
        set x [expr { $x + $cx }]
        set y [expr { $y + $cy }]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    error "no instance matches the spare target $patterns"
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Squares of the placement grid that hold logic, keyed "column row". With a
# spread, a cell also counts in every square it would reach by moving that
# far in x or y, as legalization and repair move cells later.
proc spare_logic_bins { { spread 0.0 } } {
  global spare_bin
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isPlaced] && [is_logic_cell $inst] } {
      lassign [inst_centre $inst] x y
      foreach dx [list -$spread 0.0 $spread] {
        foreach dy [list -$spread 0.0 $spread] {
          dict set bins "[expr { int(($x + $dx) / $spare_bin) }] [expr { int(($y + $dy) / $spare_bin) }]" 1
        }
      }
    }
  }
  return $bins
}

# Island centres, each {x y}, targets first
# The logic is binned at 30 um, each cell also in the squares that a move of
# 10 um would take it to. A bin counts as reached when its centre lies within
# the reach less 40 um, which leaves room for the islands' own legalization
# and for logic that repair and legalization put in squares empty at global
# placement, such as the SRAM strips.
# Islands stand on bins with logic.
proc spare_island_sites { } {
  global spare_targets spare_reach
  set block [ord::get_db_block]
  set regions [plan_regions]
  global spare_margin spare_bin spare_spread
  set bin $spare_bin
  set reach [expr { ($spare_reach - $spare_margin) / $bin }]
  set bins [spare_logic_bins $spare_spread]
  set keep_out {}
  dict for {name box} $regions {
    if { [string match strip,* $name] || [string match eco_* $name] } {
      lappend keep_out $box
    }
  }
  # Bins in the strips and ECO areas are candidates only where no other
  # bin reaches the logic, as at the east ends of the back-to-back rows.
  set candidates {}
  set fallback {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    lassign $key i j
    set x [expr { ($i + 0.5) * $bin }]
    set y [expr { ($j + 0.5) * $bin }]
    set allowed 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set allowed 0
        break
      }
    }
    if { $allowed } {
      lappend candidates $key
    } else {
      lappend fallback $key
    }
  }

  # Bins reached from each candidate
  set span [expr { int(ceil($reach)) }]
  foreach key [concat $candidates $fallback] {
    lassign $key i j
    set reached {}
    for { set di -$span } { $di <= $span } { incr di } {
      for { set dj -$span } { $dj <= $span } { incr dj } {
        if { hypot($di, $dj) <= $reach && [dict exists $bins "[expr { $i + $di }] [expr { $j + $dj }]"] } {
          lappend reached "[expr { $i + $di }] [expr { $j + $dj }]"
        }
      }
    }
    set reaches($key) $reached
  }

  set sites {}
  set open $bins
  foreach {name patterns} $spare_targets {
    lassign [spare_target_centre $patterns] tx ty
    puts [format "Spare target %s at %.0f, %.0f" $name $tx $ty]
    set best ""
    foreach key $candidates {
      lassign $key i j
      set distance [expr { hypot(($i + 0.5) * $bin - $tx, ($j + 0.5) * $bin - $ty) }]
      if { $best == "" || $distance < $best_distance } {
        set best $key
        set best_distance $distance
      }
    }
    lappend sites [spare_take_site $best $bin reaches open]
  }
  foreach pool [list $candidates $fallback] {
    while { [dict size $open] > 0 } {
      set best ""
      set best_count 0
      foreach key $pool {
        set count 0
        foreach reached $reaches($key) {
          if { [dict exists $open $reached] } {
            incr count
          }
        }
        if { $count > $best_count } {
          set best $key
          set best_count $count
        }
      }
      if { $best == "" } {
        break
      }
      lappend sites [spare_take_site $best $bin reaches open]
    }
  }
  if { [dict size $open] > 0 } {
    error "[dict size $open] bins of logic cannot be reached by a spare island: [lrange [dict keys $open] 0 9]"
  }

  # Islands that the later ones made redundant go, latest first
  set targets [expr { [llength $spare_targets] / 2 }]
  for { set index [expr { [llength $sites] - 1 }] } { $index >= $targets } { incr index -1 } {
    set others [lreplace $sites $index $index]
    set reached_elsewhere [dict create]
    foreach site $others {
      foreach reached $reaches([lindex $site 2]) {
        dict set reached_elsewhere $reached 1
      }
    }
    set needed 0
    foreach reached $reaches([lindex $sites $index 2]) {
      if { ![dict exists $reached_elsewhere $reached] } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      set sites $others
    }
  }
  return [lmap site $sites { lrange $site 0 1 }]
}

# An island at a bin's centre, and the bins it reaches taken off the open set
proc spare_take_site { key bin reaches_name open_name } {
  upvar $reaches_name reaches
  upvar $open_name open
  foreach reached $reaches($key) {
    dict unset open $reached
  }
  lassign $key i j
  return [list [expr { ($i + 0.5) * $bin }] [expr { ($j + 0.5) * $bin }] $key]
}

# One island at x, y: its cells in three rows of the placement grid, ties
# last. The NAND2 inputs go to a tie-high and the rest to tie-lows, so that
# every spare flop is held in reset with its clock low.
proc insert_spare_island { index x y } {
  global spare_contents spare_tie_loads
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]
  set cells {}
  foreach {kind master_name count} $spare_contents {
    for { set n 0 } { $n < $count } { incr n } {
      lappend cells [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${kind}_$n"]
    }
  }
  set high {}
  set low {}
  foreach inst $cells {
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        if { [string match *nand2* [[$inst getMaster] getName]] } {
          lappend high $term
        } else {
          lappend low $term
        }
      }
    }
  }
  set ties 0
  foreach {master_name port terms} [list sg13g2_tiehi L_HI $high sg13g2_tielo L_LO $low] {
    for { set first 0 } { $first < [llength $terms] } { incr first $spare_tie_loads } {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_tie_$ties"]
      set net [odb::dbNet_create $block "${prefix}_tie_${ties}_net"]
      [$tie findITerm $port] connect $net
      foreach term [lrange $terms $first [expr { $first + $spare_tie_loads - 1 }]] {
        $term connect $net
      }
      lappend cells $tie
      incr ties
    }
  }
  set row_height 3.78
  set column 0
  set row 0
  set offset 0.0
  foreach inst $cells {
    $inst setLocation [dbu [expr { $x - 15.0 + $offset }]] [dbu [expr { $y + ($row - 1) * $row_height }]]
    $inst setPlacementStatus PLACED
    if { ![string match *_flop_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
    set offset [expr { $offset + [microns [[$inst getMaster] getWidth]] }]
    if { $offset > 30.0 } {
      set offset 0.0
      incr row
    }
  }
  return [llength $cells]
}

proc insert_spare_islands { } {
  set index 0
  set cells 0
  foreach site [spare_island_sites] {
    incr cells [insert_spare_island $index {*}$site]
    incr index
  }
  puts "Spare islands: $index with $cells cells"
  return $index
}

# Spare flops and their clock pins, by island
proc spare_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_spare $inst] && [string match *_flop_* [$inst getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Distance between two boxes {x0 y0 x1 y1}, zero where they overlap
proc box_distance { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { max(0.0, $bx0 - $ax1, $ax0 - $bx1) }]
  set dy [expr { max(0.0, $by0 - $ay1, $ay0 - $by1) }]
  return [expr { hypot($dx, $dy) }]
}

# The clock port at the root of a tree cell, found by walking up its clock
# input (CLK of a clock gate, the only input of a buffer or inverter), and
# marked gated where the walk passes a clock gate. A spare flop that must
# run on every cycle cannot use a gated leaf.
proc clock_root { inst } {
  set gated ""
  for { set step 0 } { $step < 100 } { incr step } {
    if { [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] } {
      set gated " gated"
    }
    set input NULL
    foreach term [$inst getITerms] {
      if { [$term getIoType] == "INPUT" && [$term getNet] != "NULL" && ($input == "NULL" || [[$term getMTerm] getName] == "CLK") } {
        set input $term
      }
    }
    if { $input == "NULL" } {
      return "none"
    }
    set net [$input getNet]
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return "[$port getName]$gated"
      }
    }
    set inst NULL
    foreach term [$net getITerms] {
      if { [$term getIoType] == "OUTPUT" } {
        set inst [$term getInst]
      }
    }
    if { $inst == "NULL" } {
      return "none"
    }
  }
  return "none"
}

# The source of a buffered control net: the input port or the first cell
# that is not a buffer, walking up from the net
proc control_root { net } {
  for { set step 0 } { $step < 100 } { incr step } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term getIoType] == "OUTPUT" } {
        set driver [$term getInst]
      }
    }
    if { $driver == "NULL" } {
      return "none"
    }
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return "none"
    }
  }
  return "none"
}

# Load pins of a net that count against the fanout limit: every input but
# an antenna diode's, and every output port
proc net_loads { net } {
  set loads 0
  foreach term [$net getITerms] {
    if { [$term getIoType] == "INPUT" && [[[$term getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] == "OUTPUT" } {
      incr loads
    }
  }
  return $loads
}

# Nets on a given pin of logic flops, for the three kinds of net a spare
# flop needs: the ungated clk_core leaves, the
# scan-enable leaves and the core reset leaves
proc spare_feed_nets { kind } {
  set pin [dict get {clock CLK scan_enable SCE reset RESET_B} $kind]
  set seen [dict create]
  set nets {}
  # The core reset is the one that clears the tap loop's busy register.
  if { $kind == "reset" } {
    set core_reset ""
    foreach inst [[ord::get_db_block] getInsts] {
      if { [string match u_tap_loop.busy* [$inst getName]] } {
        set core_reset [control_root [[$inst findITerm RESET_B] getNet]]
      }
    }
    if { $core_reset == "" } {
      error "no tap loop busy register to find the core reset by"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_spare $inst] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      continue
    }
    set term [$inst findITerm $pin]
    if { $term == "NULL" || [$term getNet] == "NULL" } {
      continue
    }
    set net [$term getNet]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    switch $kind {
      clock {
        set driver NULL
        foreach other [$net getITerms] {
          if { [$other getIoType] == "OUTPUT" } {
            set driver [$other getInst]
          }
        }
        set wanted [expr { $driver != "NULL" && [clock_root $driver] == "clk_core" }]
      }
      scan_enable {
        set wanted [expr { [control_root $net] == "scan_en" }]
      }
      reset {
        set wanted [expr { [control_root $net] == $core_reset }]
      }
    }
    if { $wanted } {
      lappend nets $net
    }
  }
  return $nets
}

# The net among nets whose nearest load lies closest to a spare flop, as
# {net distance}
proc nearest_feed_net { flop nets } {
  set box [inst_box $flop]
  set best NULL
  set best_distance 1e9
  foreach net $nets {
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } {
        continue
      }
      set distance [box_distance $box [inst_box [$term getInst]]]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# A spare is in use once one of its inputs is on a net that no tie drives
proc spare_in_use { inst } {
  foreach term [$inst getITerms] {
    if { ![$term isInputSignal] || [$term getNet] == "NULL" } {
      continue
    }
    set tied 0
    foreach other [[$term getNet] getITerms] {
      if { [$other getIoType] == "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { !$tied } {
      return 1
    }
  }
  return 0
}

# Squares of logic, as {x y} of their centres, farther than the reach from
# every island centre in centres
proc spare_unreached_bins { centres } {
  global spare_reach spare_bin
  set bin $spare_bin
  set unreached {}
  foreach key [dict keys [spare_logic_bins]] {
    lassign $key i j
    set x [expr { ($i + 0.5) * $bin }]
    set y [expr { ($j + 0.5) * $bin }]
    set reached 0
    foreach centre $centres {
      lassign $centre cx cy
      if { hypot($cx - $x, $cy - $y) <= $spare_reach } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      lappend unreached [format "%.0f,%.0f" $x $y]
    }
  }
  return $unreached
}

# Nets of nets whose nearest load lies within margin of the nearest one's,
# seen from a spare flop. Later moves of a few microns cannot make any other
# net the nearest.
set spare_net_margin 15.0
proc near_feed_nets { flop nets } {
  global spare_net_margin
  set box [inst_box $flop]
  set distances {}
  set nearest 1e9
  foreach net $nets {
    set distance 1e9
    foreach term [$net getITerms] {
      if { [$term getIoType] == "INPUT" } {
        set distance [expr { min($distance, [box_distance $box [inst_box [$term getInst]]]) }]
      }
    }
    lappend distances [list $net $distance]
    set nearest [expr { min($nearest, $distance) }]
  }
  set near {}
  foreach item $distances {
    if { [lindex $item 1] <= $nearest + $spare_net_margin } {
      lappend near [lindex $item 0]
    }
  }
  return $near
}
