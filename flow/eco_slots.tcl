# Free places on the clock leaves beside the two ECO areas, where the ECO's
# new flops join the existing tree, and on the clock, scan-enable and reset
# nets beside each spare flop. DB names the database, by default the one
# after clock tree synthesis.

set db_file [expr { [info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS_DIR)/4_cts.odb" }]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_db $db_file
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# A leaf may drive eight loads (the Liberty fanout limit). Near the ECO areas
# each keeps two of them free, so that new flops join the tree without a new
# buffer.
set fanout_limit 8
set leaf_limit 6
set reach 50.0

source $::env(FLOW_DIR)/rules.tcl
source $::env(FLOW_DIR)/spares.tcl

# Leaves
# A leaf is the buffer, inverter or clock gate that drives flop clock pins.
# Its sinks are every load pin on its net, dummy loads included, since each
# counts against the fanout limit. Antenna diodes do not count.
set leaves [dict create]
set flops [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if { [[[$term getInst] getMaster] isBlock] || [$term getNet] == "NULL" || [is_spare [$term getInst]] } {
    continue
  }
  dict set flops [[$term getInst] getName] 1
  foreach driver [[$term getNet] getITerms] {
    if { [$driver getIoType] == "OUTPUT" } {
      dict set leaves [[$driver getInst] getName] [list [$driver getInst] [$term getNet]]
    }
  }
}

set regions [plan_regions]
set crowded {}
foreach area {eco_north eco_south} {
  set box [dict get $regions $area]
  set free($area) 0
  set count($area) 0
  set by_clock [dict create]
  set lines {}
  dict for {name leaf_net} $leaves {
    lassign $leaf_net leaf net
    set nearest [box_distance [inst_box $leaf] $box]
    set sinks 0
    set flop_sinks 0
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if { [$term getIoType] != "INPUT" || [[$sink getMaster] getType] == "CORE_ANTENNACELL" } {
        continue
      }
      incr sinks
      if { [dict exists $flops [$sink getName]] } {
        incr flop_sinks
      }
      set nearest [expr { min($nearest, [box_distance [inst_box $sink] $box]) }]
    }
    incr sinks [llength [$net getBTerms]]
    if { $nearest > $reach } {
      continue
    }
    set slots [expr { $fanout_limit - $sinks }]
    set clock [clock_root $leaf]
    incr count($area)
    incr free($area) $slots
    dict incr by_clock $clock $slots
    lappend lines [list $nearest [format "%-9s %-44s %-14s %-14s %5.1f um  %d sinks, %d flops, %d free" $area $name \
      [[$leaf getMaster] getName] $clock $nearest $sinks $flop_sinks $slots]]
    if { $sinks > $leaf_limit } {
      lappend crowded "$name ($sinks)"
    }
  }
  foreach line [lsort -real -index 0 $lines] {
    info_line [lindex $line 1]
  }
  info_line [format "%-9s %d leaves within %.0f um, %d free slots (%s)" $area $count($area) $reach $free($area) \
    [join [lmap {clock slots} [lsort -stride 2 $by_clock] { string cat $clock " " $slots }] {, }]]
}

rule eco_leaves [expr { $count(eco_north) > 0 && $count(eco_south) > 0 }] \
  "eco_north $count(eco_north), eco_south $count(eco_south) clock leaves within [expr { round($reach) }] um"
set detail [expr { [llength $crowded] > 5 ? "[join [lrange $crowded 0 4] {, }] and [expr { [llength $crowded] - 5 }] more" : [join $crowded {, }] }]
rule eco_leaf_sinks [expr { [llength $crowded] == 0 }] \
  [expr { [llength $crowded] ? "over $leaf_limit sinks: $detail" : "every leaf near the ECO areas at most $leaf_limit sinks, free slots eco_north $free(eco_north), eco_south $free(eco_south)" }]

# Spare flops
# The clock leaf, the scan-enable leaf and the core reset leaf nearest each
# free spare flop keep a slot, so that a metal-only change can connect the
# flop to all three without a new buffer. Flops that a change has used are
# listed apart. Each island's two flops share their nearest nets, so once a
# change uses one, the other may find those nets full. That is listed with
# the nearest net that still has a slot, and is no failure, since the limit
# binds the base layers as built.
set spare_limit 7
set free_flops {}
set used_islands [dict create]
foreach flop [spare_flops] {
  if { [spare_in_use $flop] } {
    info_line "spare [$flop getName] in use"
    dict set used_islands [spare_island_of $flop] 1
  } else {
    lappend free_flops $flop
  }
}
set full {}
set islands [dict create]
foreach kind {clock scan_enable reset} {
  set nets [spare_feed_nets $kind]
  foreach flop $free_flops {
    dict set islands [spare_island_of $flop] 1
    lassign [nearest_feed_net $flop $nets] net distance
    if { $net == "NULL" } {
      lappend full "[$flop getName] has no $kind net"
      continue
    }
    set loads [net_loads $net]
    info_line [format "spare %-16s %-11s %-44s %5.1f um  %d loads" [$flop getName] $kind [$net getName] $distance $loads]
    if { $loads > $spare_limit && [dict exists $used_islands [spare_island_of $flop]] } {
      set open_nets {}
      foreach other $nets {
        if { [net_loads $other] <= $spare_limit } {
          lappend open_nets $other
        }
      }
      lassign [nearest_feed_net $flop $open_nets] open_net open_distance
      info_line [format "spare %-16s %-11s slot taken by its island's other flop, next %s %.1f um" \
        [$flop getName] $kind [expr { $open_net == "NULL" ? "none" : [$open_net getName] }] $open_distance]
    } elseif { $loads > $spare_limit } {
      lappend full "[$flop getName] $kind [$net getName] ($loads)"
    }
  }
}
rule spare_flops [expr { [llength $free_flops] > 0 }] "[llength $free_flops] free spare flops in [dict size $islands] islands"
set detail [expr { [llength $full] > 5 ? "[join [lrange $full 0 4] {, }] and [expr { [llength $full] - 5 }] more" : [join $full {, }] }]
rule spare_slots [expr { [llength $full] == 0 }] \
  [expr { [llength $full] ? "over $spare_limit loads: $detail" : "the clock, scan-enable and core reset nets nearest every free spare flop at most $spare_limit loads" }]

finish_report eco_slots.txt "ECO slots"
