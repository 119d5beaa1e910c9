# Holds the placed design and the flow's settings to the floorplan plan.
# Prints one line per rule and fails if any rule fails. PLACED_DB and
# FLOORPLAN_DB may name other databases to check.

set placed_db [expr { [info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set floorplan_db [expr { [info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$::env(RESULTS_DIR)/2_1_floorplan.odb" }]
read_db $placed_db
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/pin_order.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source $::env(FLOW_DIR)/rules.tcl

proc near { value target tolerance } {
  return [expr { abs($value - $target) <= $tolerance }]
}

set regions [plan_regions]
lassign [dict get $regions core] core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# Outline and utilization at the floorplan
proc area_of { block } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
lassign [area_of [[$floorplan getChip] getBlock]] cells macros
set utilization [expr { ($cells + $macros) / ($core_width * $core_height) }]
rule floorplan_utilization [expr { $utilization <= $plan(max_utilization) }] \
  [format "%.1f%% of the core at the floorplan, at most %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $plan(max_utilization) }]]
lassign [area_of $block] cells macros
puts [format "INFO placed utilization %.1f%%" [expr { 100 * ($cells + $macros) / ($core_width * $core_height) }]]

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
rule outline [expr { [near $core_width $plan(core_width) 0.001] && [near $core_height $plan(core_height) 0.001]
                   && [near $die_width $plan(die_width) 0.001] && [near $die_height $plan(die_height) 0.001] }] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, plan %.2f x %.2f and %.2f x %.2f" \
    $die_width $die_height $core_width $core_height \
    $plan(die_width) $plan(die_height) $plan(core_width) $plan(core_height)]

set aspect [expr { $core_width / $core_height }]
rule aspect_ratio [near $aspect $plan(aspect) 0.02] [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $aspect]

set die [$block getDieArea]
set margin [expr { min($core_x0 - [microns [$die xMin]], $core_y0 - [microns [$die yMin]],
                       [microns [$die xMax]] - $core_x1, [microns [$die yMax]] - $core_y1) }]
rule ring_margin [expr { $margin >= 16.5 }] [format "die margin %.2f um, ring needs 16.5" $margin]

# Macro rows and columns
set problems [macro_problems]
rule macros_legal [expr { [llength $problems] == 0 }] [expr { [llength $problems] ? [join $problems "; "] : "inside the core, on grid, no overlap" }]

set west_x0 [expr { $core_x0 + $plan(fir_band) + $plan(fir_halo) }]
set misplaced {}
set last_y $core_y1
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lassign [dict get $regions macro,$west] wx0 wy0 wx1 wy1
  lassign [dict get $regions macro,$east] ex0 ey0 ex1 ey1
  foreach inst_name [list $west $east] master [list $west_master $east_master] {
    set inst [find_macro $inst_name $master]
    if { [$inst getOrient] != $plan(orientation,$side) } {
      lappend misplaced "$inst_name is [$inst getOrient], its pins must face $side ($plan(orientation,$side))"
    }
  }
  if { ![near $wx0 $west_x0 0.5] } {
    lappend misplaced [format "%s stands at x %.2f, not against the FIR band at %.2f" $west $wx0 $west_x0]
  }
  if { ![near $ex1 $core_x1 0.5] } {
    lappend misplaced [format "%s ends at x %.2f, not at the east edge %.2f" $east $ex1 $core_x1]
  }
  if { ![near $wy0 $ey0 0.01] } {
    lappend misplaced "$west and $east are not in one row"
  }
  if { $wy1 > $last_y + 0.01 } {
    lappend misplaced "row $name is out of order"
  }
  set last_y $wy0
}
rule macro_rows [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join $misplaced "; "] : "six rows, two columns, pins facing their channels" }]

lassign [dict get $regions spine] spine_x0 spine_y0 spine_x1 spine_y1
set spine [expr { $spine_x1 - $spine_x0 }]
rule spine_width [expr { $spine >= 0.9 * $plan(spine) && $spine <= 1.1 * $plan(spine) }] \
  [format "straight spine %.1f um between the columns, plan %.0f" $spine $plan(spine)]

set fir_band [expr { [lindex [dict get $regions fir_band] 2] - $core_x0 }]
rule fir_band [near $fir_band $plan(fir_band) 1.0] [format "FIR band %.1f um wide, plan %.0f" $fir_band $plan(fir_band)]

set detail {}
set passed 1
foreach channel $plan(channels) {
  set name [lindex $channel 0]
  lassign [dict get $regions $name] x0 y0 x1 y1
  set height [expr { $y1 - $y0 }]
  set passed [expr { $passed && $height >= 0.85 * $plan(channel) && $height <= 1.15 * $plan(channel) }]
  lappend detail [format "%s %.1f" $name $height]
}
foreach gap {gap,R2_R3 gap,R4_R5} {
  lassign [dict get $regions $gap] x0 y0 x1 y1
  set passed [expr { $passed && [near [expr { $y1 - $y0 }] $plan(row_gap) 0.5] }]
  lappend detail [format "%s %.1f" $gap [expr { $y1 - $y0 }]]
}
rule channels $passed "[join $detail {, }] um"

# Keep-outs
set hard {}
set partial {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    lappend partial [concat $region [expr { round([$blockage getMaxDensity]) }]]
  } else {
    lappend hard $region
  }
}
proc same_box { a b } {
  if { [llength $a] != [llength $b] } {
    return 0
  }
  foreach x $a y $b {
    if { abs($x - $y) > 0.005 } {
      return 0
    }
  }
  return 1
}
proc has_box { boxes box } {
  foreach other $boxes {
    if { [same_box $other $box] } {
      return 1
    }
  }
  return 0
}
set missing {}
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lassign [dict get $regions macro,$west] x0 y0 x1 y1
  if { ![has_box $hard [list [expr { $x0 - $plan(fir_halo) }] $y0 $x0 $y1]] } {
    lappend missing "FIR halo of $west"
  }
  foreach inst_name [list $west $east] {
    if { ![has_box $partial [concat [dict get $regions strip,$inst_name] $plan(strip_density)]] } {
      lappend missing "pin-edge strip of $inst_name at $plan(strip_density)%"
    }
  }
}
foreach gap {gap,R2_R3 gap,R4_R5} {
  if { ![has_box $hard [dict get $regions $gap]] } {
    lappend missing "blockage over $gap"
  }
}
foreach eco {eco_north eco_south} {
  if { ![has_box $partial [concat [dict get $regions $eco] $plan(eco_density)]] || $plan(eco_density) >= $plan(eco_limit) } {
    lappend missing "$eco below $plan(eco_limit)%"
  }
}
rule keep_outs [expr { [llength $missing] == 0 }] \
  [expr { [llength $missing] ? [join $missing "; "] : "[llength $hard] hard, [llength $partial] partial (strips $plan(strip_density)%, ECO $plan(eco_density)%)" }]

set keep_out $hard
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend keep_out [inst_box $inst]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set cell [inst_box $inst]
  lassign $cell cx0 cy0 cx1 cy1
  foreach region $keep_out {
    lassign $region x0 y0 x1 y1
    if { $cx0 < $x1 - 0.001 && $x0 < $cx1 - 0.001 && $cy0 < $y1 - 0.001 && $y0 < $cy1 - 0.001 } {
      incr intruders
      break
    }
  }
}
rule halos_clear [expr { $intruders == 0 }] "$intruders standard cells on macros or inside hard keep-outs"

# Pins
set wrong_side {}
set west_found {}
set north_found {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set box [$term getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  if { [microns [$box xMin]] <= [microns [$die xMin]] + 0.01 } {
    lappend west_found [list $y $name]
    set side west
  } elseif { [microns [$box yMax]] >= [microns [$die yMax]] - 0.01 } {
    lappend north_found [list $x $name]
    set side north
  } else {
    set side other
  }
  set wanted [expr { [regexp {^(smp_|sym_)} $name] ? "west" : "north" }]
  if { $side != $wanted } {
    lappend wrong_side "$name on $side"
  }
}
rule pin_sides [expr { [llength $wrong_side] == 0 }] \
  [expr { [llength $wrong_side] ? [join [lrange $wrong_side 0 9] "; "] : "sample and symbol buses west, APB, clocks, resets and scan north" }]

set west_order {}
foreach pin [lsort -real -decreasing -index 0 $west_found] {
  lappend west_order [string map {\\ {}} [lindex $pin 1]]
}
set west_pins [expand_buses $west_pins]
set north_pins [expand_buses $north_pins]
set north_order {}
foreach pin [lsort -real -increasing -index 0 $north_found] {
  lappend north_order [string map {\\ {}} [lindex $pin 1]]
}
rule pin_order [expr { $west_order == $west_pins && $north_order == $north_pins }] \
  "[llength $west_order] west and [llength $north_order] north pins in the order of the pin order file"

# Routing layers and supply pins
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set supply [expr { [[$term getNet] getSigType] in {POWER GROUND} }]
      if { ($supply && $layer != "TopMetal1") || (!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}) } {
        lappend high_pins "[$term getName] on $layer"
      }
    }
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape getTechLayer] != "NULL" && [[$shape getTechLayer] getName] == "TopMetal2" } {
        incr top_metal2
      }
    }
  }
}
rule routing_layers [expr { $min_layer == "Metal2" && $max_layer == "Metal5" && [llength $high_pins] == 0 && $top_metal2 == 0 }] \
  "signals $min_layer to $max_layer, supply pins on TopMetal1, [llength [lsort -unique $high_pins]] pins off their layers, $top_metal2 shapes on TopMetal2"

# Scan flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_sdf} $master] } {
    incr scan
  } elseif { [regexp {^sg13g2_df} $master] } {
    incr plain
  }
}
rule scan_flops [expr { $plain == 0 && $scan > 0 }] "$scan scan flops, $plain flops without scan"

# Spare islands
# Every island holds the planned cells, its ties drive at most eight loads
# each, and only the flops are free of dont_touch. Together the islands reach
# every 30 um square of logic within 150 um, and the units named in the plan
# within 100 um.
# The island count that the placement gives at revision A, as the plan
# states it
set plan(spare_islands) 98
source $::env(FLOW_DIR)/spares.tcl
set island_cells [dict create]
foreach inst [$block getInsts] {
  set island [spare_island_of $inst]
  if { $island != "" } {
    dict lappend island_cells $island $inst
  }
}
set wanted [dict create]
foreach {kind master_name count} $spare_contents {
  dict incr wanted $master_name $count
}
set incomplete {}
set overloaded {}
set untouched {}
set centres {}
dict for {island cells} $island_cells {
  set found [dict create]
  set ties 0
  set x 0.0
  set y 0.0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    lassign [inst_centre $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
    if { [string match sg13g2_tie* $master] } {
      incr ties
      set output [$inst findITerm [expr { $master == "sg13g2_tiehi" ? "L_HI" : "L_LO" }]]
      if { [net_loads [$output getNet]] > $spare_tie_loads } {
        lappend overloaded [$inst getName]
      }
    } else {
      dict incr found $master
    }
    if { [$inst isDoNotTouch] == [string match *_flop_* [$inst getName]] } {
      lappend untouched [$inst getName]
    }
  }
  if { [lsort -stride 2 $found] != [lsort -stride 2 $wanted] || $ties < 4 } {
    lappend incomplete $island
  }
  lappend centres [list [expr { $x / [llength $cells] }] [expr { $y / [llength $cells] }]]
}
rule spare_islands [expr { [dict size $island_cells] == $plan(spare_islands) && [llength $incomplete] == 0 }] \
  "[dict size $island_cells] islands, plan $plan(spare_islands), [llength $incomplete] incomplete[expr { [llength $incomplete] ? " ([join [lrange $incomplete 0 4] {, }])" : "" }]"
rule spare_ties [expr { [llength $overloaded] == 0 && [llength $untouched] == 0 }] \
  "[llength $overloaded] ties over $spare_tie_loads loads, [llength $untouched] spares with dont_touch other than on gates and ties"
set unreached [spare_unreached_bins $centres]
rule spare_reach [expr { [llength $centres] > 0 && [llength $unreached] == 0 }] \
  "[llength $unreached] squares of logic farther than [expr { round($spare_reach) }] um from every island[expr { [llength $unreached] ? ", first at [lrange $unreached 0 2]" : "" }]"
set far {}
foreach {name patterns} $spare_targets {
  lassign [spare_target_centre $patterns] tx ty
  set nearest 1e9
  foreach centre $centres {
    lassign $centre x y
    set nearest [expr { min($nearest, hypot($x - $tx, $y - $ty)) }]
  }
  if { $nearest > $spare_target_reach } {
    lappend far [format "%s %.0f um" $name $nearest]
  }
}
rule spare_targets [expr { [llength $centres] > 0 && [llength $far] == 0 }] \
  [expr { [llength $far] ? "farther than [expr { round($spare_target_reach) }] um: [join $far {, }]" : "an island within [expr { round($spare_target_reach) }] um of each of [join [dict keys $spare_targets] {, }]" }]

finish_report plan_check.txt "Plan check"
