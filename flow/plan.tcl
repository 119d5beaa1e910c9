# Floorplan of rumilly_eq as the plan draws it, shared by the floorplan, the
# plan check and the density report. Lengths are in microns.

# Outline, fixed since the RTL freeze: die 2,295.36 x 1,546.02 um. The
# core is 4,708 sites by 399 rows. Cells and macros may fill at most
# max_utilization of it at the floorplan.
set plan(core_width) 2259.84
set plan(core_height) 1508.22
set plan(die_width) 2295.36
set plan(die_height) 1546.02
set plan(max_utilization) 0.56
set plan(aspect) 1.5
set plan(fir_band) 440.0
set plan(fir_halo) 20.0
set plan(spine) 315.0
set plan(channel) 234.0
set plan(row_gap) 20.0
set plan(spine_halo) 5.0
set plan(strip_depth) 25.0
set plan(strip_density) 65
set plan(eco_density) 55
set plan(eco_limit) 60
set plan(eco_width) 200.0

# Die margin for the Metal5 and TopMetal1 supply ring: its offset, two
# 5 um rings and their spacing need 16.5 um. Whole sites and rows are used so
# that the core sits on the cell and track grid.
set plan(margin_x) [expr { 37 * 0.48 }]
set plan(margin_y) [expr { 5 * 3.78 }]

# Macro rows from north to south: the wrapper instance and kit macro of the
# west and east columns, and the edge that the row's pins face.
set plan(rows) {
  {R1 u_fft_rx_ram0  RM_IHPSG13_2P_256x32_c2_bm_bist u_fft_rx_ram1  RM_IHPSG13_2P_256x32_c2_bm_bist south}
  {R2 u_fft_ref_ram0 RM_IHPSG13_2P_256x32_c2_bm_bist u_fft_ref_ram1 RM_IHPSG13_2P_256x32_c2_bm_bist north}
  {R3 u_cap_ram0     RM_IHPSG13_2P_256x32_c2_bm_bist u_cap_ram1     RM_IHPSG13_2P_256x32_c2_bm_bist south}
  {R4 u_sol_h_ram    RM_IHPSG13_1P_256x48_c2_bm_bist u_sol_g_ram    RM_IHPSG13_1P_256x48_c2_bm_bist north}
  {R5 u_acc_x_ram0   RM_IHPSG13_1P_256x64_c2_bm_bist u_acc_p_ram0   RM_IHPSG13_1P_256x32_c2_bm_bist south}
  {R6 u_acc_x_ram1   RM_IHPSG13_1P_256x64_c2_bm_bist u_acc_p_ram1   RM_IHPSG13_1P_256x32_c2_bm_bist north}
}

# Channels between the rows whose pins face each other
set plan(channels) {
  {ch_north R1 R2}
  {ch_mid   R3 R4}
  {ch_south R5 R6}
}

# The kit macros bring their pins out at the bottom edge (R0). A row whose
# pins face north is mirrored about the x axis.
set plan(orientation,south) R0
set plan(orientation,north) MX

# Bus names as name[msb:lsb] written out bit by bit
proc expand_buses { names } {
  set pins {}
  foreach name $names {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb] } {
      set step [expr { $msb >= $lsb ? -1 : 1 }]
      for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# The one macro of a wrapper: an instance of the kit macro whose name starts
# with the wrapper's instance name.
proc find_macro { wrapper master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [$master getName] == $master_name
         && [regexp "^[string map {. \\.} $wrapper](\[./\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc inst_box { inst } {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Regions of the placed floorplan, each {x0 y0 x1 y1}: the FIR band, the
# spine, the three channels, each macro's pin-edge strip and halo, the
# back-to-back gaps and the two ECO areas.
proc plan_regions { } {
  global plan
  set core [[ord::get_db_block] getCoreArea]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set cx1 [microns [$core xMax]]
  set cy1 [microns [$core yMax]]
  set regions [dict create core [list $cx0 $cy0 $cx1 $cy1]]

  set west_x0 $cx1
  set west_x1 $cx0
  set east_x0 $cx1
  foreach row $plan(rows) {
    lassign $row name west west_master east east_master side
    foreach column {west east} inst_name [list $west $east] master [list $west_master $east_master] {
      lassign [inst_box [find_macro $inst_name $master]] x0 y0 x1 y1
      dict set regions macro,$inst_name [list $x0 $y0 $x1 $y1]
      set row_box($name) [list $y0 $y1]
      if { $column == "west" } {
        set west_x0 [expr { min($west_x0, $x0) }]
        set west_x1 [expr { max($west_x1, $x1) }]
      } else {
        set east_x0 [expr { min($east_x0, $x0) }]
      }
      if { $side == "south" } {
        dict set regions strip,$inst_name [list $x0 [expr { $y0 - $plan(strip_depth) }] $x1 $y0]
      } else {
        dict set regions strip,$inst_name [list $x0 $y1 $x1 [expr { $y1 + $plan(strip_depth) }]]
      }
    }
  }

  dict set regions fir_band [list $cx0 $cy0 [expr { $west_x0 - $plan(fir_halo) }] $cy1]
  dict set regions spine [list $west_x1 $cy0 $east_x0 $cy1]
  foreach channel $plan(channels) {
    lassign $channel name upper lower
    dict set regions $name [list $west_x0 [lindex $row_box($lower) 1] $cx1 [lindex $row_box($upper) 0]]
  }

  # Back-to-back rows: R2 over R3 and R4 over R5
  dict set regions gap,R2_R3 [list $west_x0 [lindex $row_box(R3) 1] $cx1 [lindex $row_box(R2) 0]]
  dict set regions gap,R4_R5 [list $west_x0 [lindex $row_box(R5) 1] $cx1 [lindex $row_box(R4) 0]]

  # ECO areas, clear of the pin-edge strips: at the west end of ch_north
  # beside the APB status mux, and at the spine end of the accumulator
  # column in ch_south beside the accumulator adders.
  lassign [dict get $regions ch_north] x0 y0 x1 y1
  dict set regions eco_north [list $x0 [expr { $y0 + $plan(strip_depth) }] \
    [expr { $x0 + $plan(eco_width) }] [expr { $y1 - $plan(strip_depth) }]]
  lassign [dict get $regions ch_south] x0 y0 x1 y1
  dict set regions eco_south [list [expr { $west_x1 - $plan(eco_width) }] [expr { $y0 + $plan(strip_depth) }] \
    $west_x1 [expr { $y1 - $plan(strip_depth) }]]
  return $regions
}

# Problems with the macros: unplaced, outside the core, off the
# manufacturing grid, or overlapping one another.
proc macro_problems { } {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      lappend problems "$name is not placed"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if { $other == $inst || [$other getName] < $name } {
        continue
      }
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
           && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return $problems
}
