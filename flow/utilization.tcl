# Placed utilization of the core, over the whole core, over the area left
# free of macros and hard keep-outs, and by plan region. DB names the
# database, by default the one after clock tree synthesis.

set db_file [expr { [info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS_DIR)/4_cts.odb" }]
read_db $db_file
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# Standard-cell area over the free area, for the routed design as a whole
# and for each plan region
set routed_limit 0.70

source $::env(FLOW_DIR)/rules.tcl

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set height [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $width > 0 && $height > 0 ? $width * $height : 0.0 }]
}

# Area of the union of boxes inside a window, on a grid of their edges, so
# that a halo lying over a macro is not taken off twice.
proc covered { window boxes } {
  lassign $window wx0 wy0 wx1 wy1
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  set inside {}
  foreach box $boxes {
    if { [overlap $window $box] > 0 } {
      lassign $box x0 y0 x1 y1
      lappend inside [list [expr { max($x0, $wx0) }] [expr { max($y0, $wy0) }] [expr { min($x1, $wx1) }] [expr { min($y1, $wy1) }]]
      lappend xs [expr { max($x0, $wx0) }] [expr { min($x1, $wx1) }]
      lappend ys [expr { max($y0, $wy0) }] [expr { min($y1, $wy1) }]
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr { $i + 1 }]]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr { $j + 1 }]]
      set xm [expr { ($x0 + $x1) / 2 }]
      set ym [expr { ($y0 + $y1) / 2 }]
      foreach box $inside {
        lassign $box bx0 by0 bx1 by1
        if { $xm > $bx0 && $xm < $bx1 && $ym > $by0 && $ym < $by1 } {
          set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
          break
        }
      }
    }
  }
  return $area
}

# Cells by kind
# Fill, decap and tap cells fill what logic leaves and are not counted.
set cells {}
set cell_area 0.0
set macro_area 0.0
set left_out 0
set hard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [inst_box $inst]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend hard $box
  } elseif { [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
             || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    incr left_out
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $box
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100 } {
    set box [$blockage getBBox]
    lappend hard [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Core
set regions [plan_regions]
set core [dict get $regions core]
set core_area [overlap $core $core]
set free_area [expr { $core_area - [covered $core $hard] }]
set cell_share [expr { $cell_area / $core_area }]
set macro_share [expr { $macro_area / $core_area }]
set total_share [expr { ($cell_area + $macro_area) / $core_area }]
set density [expr { $cell_area / $free_area }]

info_line "database [file tail $db_file]"
info_line [format "core %.0f um2, macros %.0f um2, macros and hard keep-outs %.0f um2, free %.0f um2" \
  $core_area $macro_area [expr { $core_area - $free_area }] $free_area]
info_line [format "%d standard cells, %.0f um2, %d fill, decap and tap cells left out" \
  [llength $cells] $cell_area $left_out]
info_line [format "standard cells %.1f%%, macros %.1f%%, both %.1f%% of the core" \
  [expr { 100 * $cell_share }] [expr { 100 * $macro_share }] [expr { 100 * $total_share }]]
info_line [format "standard cells %.1f%% of the free area" [expr { 100 * $density }]]

info_line [format "core utilization %.1f%%, %+.1f points against the plan's %.0f%% at the floorplan" \
  [expr { 100 * $total_share }] [expr { 100 * ($total_share - $plan(utilization)) }] [expr { 100 * $plan(utilization) }]]
rule free_area_density [expr { $density <= $routed_limit }] \
  [format "standard cells %.1f%% of the free area, limit %.0f%% for the routed design" \
    [expr { 100 * $density }] [expr { 100 * $routed_limit }]]

# Plan regions
set names [list fir_band spine ch_north ch_mid ch_south eco_north eco_south]
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lappend names strip,$west strip,$east
}
foreach name $names {
  set region_cells($name) 0
  set region_area($name) 0.0
}
foreach cell $cells {
  foreach name $names {
    set area [overlap $cell [dict get $regions $name]]
    if { $area > 0 } {
      set region_area($name) [expr { $region_area($name) + $area }]
      incr region_cells($name)
    }
  }
}
set crowded {}
foreach name $names {
  set box [dict get $regions $name]
  set free [expr { [overlap $box $box] - [covered $box $hard] }]
  set region_density($name) [expr { $free > 0 ? $region_area($name) / $free : 0.0 }]
  info_line [format "region %-22s %8d cells %10.0f um2 of %10.0f um2 free %6.1f%%" $name $region_cells($name) \
    $region_area($name) $free [expr { 100 * $region_density($name) }]]
  if { $region_density($name) > $routed_limit } {
    lappend crowded [format "%s %.1f%%" $name [expr { 100 * $region_density($name) }]]
  }
}
rule region_density [expr { [llength $crowded] == 0 }] \
  [expr { [llength $crowded] ? "over [expr { round(100 * $routed_limit) }]%: [join $crowded {, }]" : "every plan region at most [expr { round(100 * $routed_limit) }]% of its free area" }]

# The ECO areas must keep room for the change after routing.
set full {}
foreach name {eco_north eco_south} {
  lappend full [format "%s %.1f%%" $name [expr { 100 * $region_density($name) }]]
}
rule eco_areas [expr { max($region_density(eco_north), $region_density(eco_south)) <= $plan(eco_limit) / 100.0 }] \
  "[join $full {, }], limit $plan(eco_limit)%"

finish_report utilization.txt "Utilization"
