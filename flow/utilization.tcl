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
set blockages {}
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
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  lappend blockages [list [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] $density]
  if { $density == 0 || $density >= 100 } {
    lappend hard [lindex $blockages end 0]
  }
}

info_line "database [file tail $db_file]"

# Plan regions
if { [catch { plan_regions } regions] } {
  rule plan_regions 0 "the plan regions cannot be found: $regions"
  finish_report utilization.txt "Utilization"
}
set names [list fir_band spine ch_north ch_mid ch_south eco_north eco_south]
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lappend names strip,$west strip,$east
}

# Keep-outs
# Every blockage that the floorplan draws must still stand, with its density.
# A partial blockage that went missing or turned hard changes what the
# regions below are measured against.
set expected {}
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lassign [dict get $regions macro,$west] x0 y0 x1 y1
  lappend expected [list "FIR halo of $west" [list [expr { $x0 - $plan(fir_halo) }] $y0 $x0 $y1] 0]
  lappend expected [list "spine halo of $west" [list $x1 $y0 [expr { $x1 + $plan(spine_halo) }] $y1] 0]
  lassign [dict get $regions macro,$east] x0 y0 x1 y1
  lappend expected [list "spine halo of $east" [list [expr { $x0 - $plan(spine_halo) }] $y0 $x0 $y1] 0]
  foreach inst_name [list $west $east] {
    lappend expected [list "strip,$inst_name" [dict get $regions strip,$inst_name] $plan(strip_density)]
  }
}
foreach name {gap,R2_R3 gap,R4_R5} {
  lappend expected [list $name [dict get $regions $name] 0]
}
foreach name {eco_north eco_south} {
  lappend expected [list $name [dict get $regions $name] $plan(eco_density)]
}
proc same_box { a b } {
  foreach x $a y $b {
    if { abs($x - $y) > 0.005 } {
      return 0
    }
  }
  return 1
}
set final_layout [expr { [info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT) }]
set keep_out_problems {}
set matched {}
foreach keep_out $expected {
  lassign $keep_out name box density
  set found {}
  for { set i 0 } { $i < [llength $blockages] } { incr i } {
    if { [same_box [lindex $blockages $i 0] $box] } {
      lappend found $i
    }
  }
  set kind [expr { $density == 0 ? "hard" : "at $density%" }]
  # A final database drops the partial blockages (flow/drop_keep_outs.tcl),
  # so there each of them must be gone.
  if { $final_layout && $density > 0 } {
    if { [llength $found] > 0 } {
      lappend keep_out_problems "$name ($kind) is left in a final database"
      set matched [concat $matched $found]
    }
    continue
  }
  if { [llength $found] == 0 } {
    lappend keep_out_problems "$name ($kind) is missing"
    continue
  }
  if { [llength $found] > 1 } {
    lappend keep_out_problems "$name has [llength $found] blockages"
  }
  set matched [concat $matched $found]
  set actual [lindex $blockages [lindex $found 0] 1]
  if { ($density == 0 && $actual > 0 && $actual < 100) || ($density > 0 && round($actual) != round($density)) } {
    lappend keep_out_problems [format "%s is at %.0f%%, not %s" $name $actual $kind]
  }
}
for { set i 0 } { $i < [llength $blockages] } { incr i } {
  if { $i ni $matched } {
    lassign [lindex $blockages $i] box density
    lappend keep_out_problems [format "blockage at %.2f %.2f %.2f %.2f (%.0f%%) is not in the plan" {*}$box $density]
  }
}
rule keep_outs [expr { [llength $keep_out_problems] == 0 }] \
  [expr { [llength $keep_out_problems] ? [join $keep_out_problems "; "] : ($final_layout ? "the plan's hard blockages, its partial ones dropped" : "[llength $expected] blockages of the plan, each at its density") }]

# Core
set core [dict get $regions core]
set core_area [overlap $core $core]
set free_area [expr { $core_area - [covered $core $hard] }]
info_line [format "core %.0f um2, macros %.0f um2, macros and hard keep-outs %.0f um2, free %.0f um2" \
  $core_area $macro_area [expr { $core_area - $free_area }] $free_area]
info_line [format "%d standard cells, %.0f um2, %d fill, decap and tap cells left out" \
  [llength $cells] $cell_area $left_out]
if { $core_area <= 0 || $free_area <= 0 || [llength $cells] == 0 } {
  rule free_area_density 0 [format "cannot be computed: core %.0f um2, free %.0f um2, %d standard cells" \
    $core_area $free_area [llength $cells]]
  finish_report utilization.txt "Utilization"
}
set cell_share [expr { $cell_area / $core_area }]
set macro_share [expr { $macro_area / $core_area }]
set total_share [expr { ($cell_area + $macro_area) / $core_area }]
set density [expr { $cell_area / $free_area }]
info_line [format "standard cells %.1f%%, macros %.1f%%, both %.1f%% of the core" \
  [expr { 100 * $cell_share }] [expr { 100 * $macro_share }] [expr { 100 * $total_share }]]
info_line [format "standard cells %.1f%% of the free area" [expr { 100 * $density }]]

info_line [format "core utilization %.1f%%, the floorplan allows at most %.0f%%" \
  [expr { 100 * $total_share }] [expr { 100 * $plan(max_utilization) }]]
rule free_area_density [expr { $density <= $routed_limit }] \
  [format "standard cells %.1f%% of the free area, limit %.0f%% for the routed design" \
    [expr { 100 * $density }] [expr { 100 * $routed_limit }]]

# Regions
# Every region of the plan has free area and holds logic from placement on,
# the ECO areas and pin-edge strips included. A region that reads no free
# area or no cells has been misread, and its density cannot be judged.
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
set unread {}
foreach name $names {
  set box [dict get $regions $name]
  set free [expr { [overlap $box $box] - [covered $box $hard] }]
  if { $free <= 0 || $region_cells($name) == 0 } {
    lappend unread [format "%s (%.0f um2 free, %d cells)" $name $free $region_cells($name)]
    info_line [format "region %-22s %8d cells %10.0f um2 of %10.0f um2 free, no density" $name $region_cells($name) \
      $region_area($name) $free]
    continue
  }
  set region_density($name) [expr { $region_area($name) / $free }]
  info_line [format "region %-22s %8d cells %10.0f um2 of %10.0f um2 free %6.1f%%" $name $region_cells($name) \
    $region_area($name) $free [expr { 100 * $region_density($name) }]]
  if { $region_density($name) > $routed_limit } {
    lappend crowded [format "%s %.1f%%" $name [expr { 100 * $region_density($name) }]]
  }
}
rule region_figures [expr { [llength $unread] == 0 }] \
  [expr { [llength $unread] ? "no density for [join $unread {, }]" : "[llength $names] plan regions, each with free area and cells" }]
rule region_density [expr { [llength $crowded] == 0 && [llength $unread] == 0 }] \
  [expr { [llength $crowded] ? "over [expr { round(100 * $routed_limit) }]%: [join $crowded {, }]" : [llength $unread] ? "[llength $unread] regions cannot be judged" : "every plan region at most [expr { round(100 * $routed_limit) }]% of its free area" }]

# The ECO areas must keep room for the change after routing.
set full {}
set passed 1
foreach name {eco_north eco_south} {
  if { ![info exists region_density($name)] } {
    lappend full "$name cannot be judged"
    set passed 0
    continue
  }
  lappend full [format "%s %.1f%%" $name [expr { 100 * $region_density($name) }]]
  set passed [expr { $passed && $region_density($name) <= $plan(eco_limit) / 100.0 }]
}
rule eco_areas $passed "[join $full {, }], limit $plan(eco_limit)%"

finish_report utilization.txt "Utilization"
