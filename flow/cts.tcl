# Clock trees: the register trees of clk_core and pclk, an early tree for
# the SRAM clock pins, then setup and hold repair at both corners.

set input_db 3_place.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/legalize.tcl
set block [ord::get_db_block]

# SRAM clock pins set apart
# The tree builder would balance the SRAM clock pins with the registers. The
# plan clocks them about 1 ns early instead, which gives the read paths that
# time and the SRAM inputs their hold margin, so they get a tree of their own.
set clock_net [$block findNet clk_core]
set sram_pins {}
foreach term [$clock_net getITerms] {
  if { [[[$term getInst] getMaster] isBlock] } {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}

# Register trees
# The kit's Liberty fanout limit of 8 binds clock nets too, so leaves take
# eight sinks. Buffers every 100 um keep the trunk's slew within the limit.
# The builder's obstruction handling moved leaf drivers whose tree point fell
# on a macro past the next macro row, up to 350 um from their sinks (250 ps
# of clock slew at typical in signoff-02). Without it the legalizer puts them
# on the nearest free site, beside the macro's edge.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -balance_levels -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_8 -repair_clock_nets -no_obstruction_aware
write_db $::env(RESULTS_DIR)/4_0_built.odb

# Tree helpers
proc place_buffer { master name input_net output_net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc centre { terms } {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    set x [expr { $x + [microns $term_x] }]
    set y [expr { $y + [microns $term_y] }]
  }
  return [list [expr { $x / [llength $terms] }] [expr { $y / [llength $terms] }]]
}
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc loads_of { net } {
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      lappend loads $term
    }
  }
  return $loads
}
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}
proc is_buffer { inst } {
  return [expr { $inst != "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] }]
}

# Drive behind the clock gates
# The kit's only gating cell is of size 1, which gave 776 ps of clock slew
# below the FIR's gates. Each gate now drives one large buffer beside it,
# and the buffer drives the gated tree.
set gate_master [[ord::get_db] findMaster sg13g2_buf_16]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1} } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set gate_net [clock_net "[$net getName]_gate"]
  $output disconnect
  $output connect $gate_net
  lassign [$output getAvgXY] found x y
  place_buffer $gate_master "[$inst getName]_drive" $gate_net $net [microns $x] [microns $y]
  incr gates
}
puts "Clock gate drivers: $gates"

# Fanout of the trees
# Every clock driver has at most eight loads, and those near an ECO area at
# most six, so that the ECO's flops find free slots on leaves beside it. A
# driver with too many loads gets copies on the same input, each taking a
# group of neighbouring loads. Its parent makes room the same way, so every
# copy stays on the level of the driver it copies.
set regions [plan_regions]
# Distances are from cell outlines, as the ECO slot report measures them, with
# 10 um more than its 50 um reach for the cells that legalization and repair
# move later.
proc near_eco { term } {
  global regions
  set box [[$term getInst] getBBox]
  set cx0 [microns [$box xMin]]
  set cy0 [microns [$box yMin]]
  set cx1 [microns [$box xMax]]
  set cy1 [microns [$box yMax]]
  foreach area {eco_north eco_south} {
    lassign [dict get $regions $area] x0 y0 x1 y1
    if { hypot(max($x0 - $cx1, 0.0, $cx0 - $x1), max($y0 - $cy1, 0.0, $cy0 - $y1)) <= 60.0 } {
      return 1
    }
  }
  return 0
}
set spare_leaf_nets [dict create]
proc load_limit { net } {
  global spare_leaf_nets
  foreach term [$net getITerms] {
    if { [near_eco $term] } {
      return 6
    }
  }
  if { [dict exists $spare_leaf_nets [$net getName]] } {
    return 7
  }
  return 8
}
set copies 0
proc split_driver { inst room } {
  global copies
  set output [$inst findITerm X]
  set net [$output getNet]
  set input_net [[$inst findITerm A] getNet]
  if { $net == "NULL" || $input_net == "NULL" } {
    return
  }
  set limit [expr { [load_limit $net] - $room }]
  set loads [loads_of $net]
  if { [llength $loads] <= $limit } {
    return
  }
  set parts [expr { ([llength $loads] + $limit - 1) / $limit }]
  set parent [driver_of $input_net]
  if { [llength [loads_of $input_net]] + $parts - 1 > [load_limit $input_net] } {
    if { ![is_buffer $parent] } {
      error "clock driver [$inst getName] needs [expr { $parts - 1 }] copies and its driver has no room"
    }
    split_driver $parent [expr { $parts - 1 }]
    set input_net [[$inst findITerm A] getNet]
  }
  set keyed {}
  foreach term $loads {
    lassign [$term getAvgXY] found x y
    lappend keyed [list [expr { $x / [dbu 100] }] $y $term]
  }
  set loads {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend loads [lindex $item 2]
  }
  set size [expr { ([llength $loads] + $parts - 1) / $parts }]
  for { set part 1 } { $part < $parts } { incr part } {
    set moved [lrange $loads [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
    set part_net [clock_net "[$net getName]_part$copies"]
    place_buffer [$inst getMaster] "[$inst getName]_part$copies" $input_net $part_net {*}[centre $moved]
    foreach term $moved {
      $term disconnect
      $term connect $part_net
    }
    incr copies
  }
}
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] && [is_buffer $inst] } {
    split_driver $inst 0
  }
}
puts "Clock drivers added for fanout: $copies"

# Room beside the spare flops
# The ungated clk_core leaves nearest each spare flop keep a slot free, so
# that a metal-only change can clock the flop without a new buffer. A full
# leaf is split like any other driver.
source $::env(FLOW_DIR)/spares.tcl
# A split moves loads and legalization moves cells, so another leaf can come
# near a spare flop afterwards. The search runs again until none is full.
# Every leaf near a spare flop, split or not, keeps the limit of seven, or an
# SRAM tap below fills the slot.
set split_for_spares 0
for { set round 0 } { $round < 4 } { incr round } {
  set leaf_nets [spare_feed_nets clock]
  set split_in_round 0
  foreach flop [spare_flops] {
    foreach net [near_feed_nets $flop $leaf_nets] {
      dict set spare_leaf_nets [$net getName] 1
      if { [llength [loads_of $net]] > 7 } {
        split_driver [driver_of $net] 0
        incr split_in_round
      }
    }
  }
  if { $split_in_round == 0 } {
    break
  }
  incr split_for_spares $split_in_round
  legalize
}
if { $split_in_round > 0 } {
  error "clock leaves beside spare flops were still full after $round rounds of splits"
}
puts "Clock leaves split beside spare flops: $split_for_spares in $round rounds"

# SRAM taps
# The plan clocks the SRAMs about 1 ns before the registers, which gives the
# read paths that time and the SRAM inputs their hold margin. Each SRAM is
# fed from the register tree's net whose arrival, plus the branch to the
# SRAM, gives that lead: a repeater every 250 um from the tap along the
# channel, then one buffer at the SRAM's clock pins. The branch's delay is
# first estimated, then measured, and the next pass corrects the tap by what
# it measured. Routed wire made the lead about 0.25 ns shorter in the first
# full pass, so the aim on placement parasitics is 1.1 ns.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc late_arrival { inst pin } {
  sta::worst_slack_cmd max
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr { 1e9 * [$path arrival] }]
}
proc register_mean_arrival { } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set term [sta::sta_to_db_pin $pin]
    if { [[[$term getInst] getMaster] isBlock] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path != "NULL" } {
      set sum [expr { $sum + 1e9 * [$path arrival] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register clock pin of clk_core has an arrival"
  }
  return [expr { $sum / $count }]
}

# Branch path
# The branch runs along the channels: straight in x then y, or in y then x,
# or out to the spine, along it, and back along the SRAM's channel, the
# first of these that crosses no macro. A tap with none is not a candidate.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [inst_box $inst]
  }
}
set spine_x [expr { ([lindex [dict get $regions spine] 0] + [lindex [dict get $regions spine] 2]) / 2 }]
proc path_length { points } {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}
proc path_point { points along } {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set segment [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $along <= $segment } {
      set fraction [expr { $segment > 0 ? $along / $segment : 0.0 }]
      return [list [expr { $x0 + $fraction * ($x1 - $x0) }] [expr { $y0 + $fraction * ($y1 - $y0) }]]
    }
    set along [expr { $along - $segment }]
  }
  return [lrange $points end-1 end]
}
proc branch_path { x0 y0 x1 y1 } {
  global macro_boxes spine_x
  foreach points [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1] \
                       [list $x0 $y0 $spine_x $y0 $spine_x $y1 $x1 $y1]] {
    set length [path_length $points]
    set clear 1
    for { set along 0.0 } { $clear && $along <= $length } { set along [expr { $along + 10.0 }] } {
      lassign [path_point $points $along] x y
      foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set clear 0
          break
        }
      }
    }
    if { $clear } {
      return $points
    }
  }
  return ""
}
proc branch_delay { distance } {
  return [expr { 0.25 * (1 + floor($distance / 250.0)) }]
}

set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
proc build_branch { sram_name net points } {
  global repeater_master
  set step 250.0
  set count [expr { int([path_length $points] / $step) }]
  for { set index 1 } { $index <= $count } { incr index } {
    lassign [path_point $points [expr { $index * $step }]] x y
    set next [clock_net "clk_core_sram_${sram_name}_$index"]
    place_buffer $repeater_master "clock_sram_${sram_name}_repeater_$index" $net $next $x $y
    set net $next
  }
  return $net
}
proc remove_branch { sram_name } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match "clock_sram_${sram_name}_repeater_*" [$inst getName]] } {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

set sram_lead 1.1
set sram_groups [dict create]
foreach term $sram_pins {
  dict lappend sram_groups [regsub -all {[^A-Za-z0-9_]} [[$term getInst] getName] _] $term
}
set correction [dict create]
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set candidates {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if { [$net getSigType] != "CLOCK" || $driver == "NULL" || ![string match clkbuf* [$driver getName]]
         || ![regexp {clk_core_regs(_part\d+)?$} [$net getName]] } {
      continue
    }
    set arrival [late_arrival $driver X]
    if { $arrival != "" } {
      lassign [[$driver findITerm X] getAvgXY] found x y
      lappend candidates [list $net $arrival [microns $x] [microns $y]]
    }
  }
  dict for {sram_name terms} $sram_groups {
    set target [expr { $mean - $sram_lead }]
    if { [dict exists $correction $sram_name] } {
      set target [expr { $target - [dict get $correction $sram_name] }]
    }
    # The tap buffer stands 5 um off the SRAM's pin edge.
    lassign [centre $terms] x y
    set sram_box [inst_box [[lindex $terms 0] getInst]]
    set y [expr { abs($y - [lindex $sram_box 1]) < abs($y - [lindex $sram_box 3]) ? [lindex $sram_box 1] - 5.0 : [lindex $sram_box 3] + 5.0 }]
    set tap [$block findInst "clock_sram_tap_$sram_name"]
    if { $tap != "NULL" } {
      [$tap findITerm A] disconnect
      remove_branch $sram_name
    }
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      if { [llength [loads_of $net]] >= [load_limit $net] } {
        continue
      }
      set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
      if { abs($arrival + [branch_delay $distance] - $target) + 0.0002 * $distance >= $best_cost } {
        continue
      }
      set points [branch_path $net_x $net_y $x $y]
      if { $points != "" } {
        set distance [path_length $points]
        set cost [expr { abs($arrival + [branch_delay $distance] - $target) + 0.0002 * $distance }]
        if { $cost < $best_cost } {
          set best [list {*}$candidate $points]
          set best_cost $cost
        }
      }
    }
    if { $best == "" } {
      error "no clock net with a free slot and a clear path to $sram_name"
    }
    lassign $best net arrival net_x net_y points
    set feed [build_branch $sram_name $net $points]
    if { $tap == "NULL" } {
      set tap_net [clock_net "clk_core_sram_$sram_name"]
      set tap [place_buffer $tap_master "clock_sram_tap_$sram_name" $feed $tap_net $x $y]
      foreach term $terms {
        $term connect $tap_net
      }
    } else {
      [$tap findITerm A] connect $feed
    }
    puts [format "SRAM tap pass %d: %-26s from %s at %.2f ns, %.0f um of branch" $pass $sram_name [$net getName] $arrival \
      [path_length $points]]
  }
  legalize
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  dict for {sram_name terms} $sram_groups {
    set term [lindex $terms 0]
    set lead [expr { $mean - [late_arrival [$term getInst] [[$term getMTerm] getName]] }]
    puts [format "SRAM tap pass %d: %-26s lead %.2f ns" $pass $sram_name $lead]
    set previous [expr { [dict exists $correction $sram_name] ? [dict get $correction $sram_name] : 0.0 }]
    dict set correction $sram_name [expr { $previous + $sram_lead - $lead }]
  }
}

write_db $::env(RESULTS_DIR)/4_1_trees.odb

# Constraints on the built trees
# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_cts_latency.rpt

# Setup and hold repair at both corners
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone" -setup_margin 0.05
# Hold repair may not take setup slack below 0.5 ns, about what routed
# parasitics cost: with setup violations allowed it put a 0.66 ns delay cell
# on the shared output of a butterfly register, and without a margin the
# APB input paths got 5 ns of delay cells and missed setup at global route.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.5
legalize

# Timing at both corners
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/4_cts.odb
