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
# The kit's Liberty fanout limit of 8 binds clock nets too. Leaves of six
# sinks leave two free slots on every leaf, which the ECO's flops beside the
# ECO areas need. Of the settings tried, these gave the least insertion delay
# and spread (runs/cts-01).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 6 \
  -sink_clustering_max_diameter 100 -balance_levels \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_8 -repair_clock_nets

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

# SRAM tree
# The SRAM pins are fed from the register tree's trunk, at the end of the
# long wire from the port where the clock reaches the middle of the core.
# They so skip the five levels below that point. From there a chain of
# repeaters every 250 um leads to one buffer for each group of three SRAMs in
# a column. Without the repeaters, routed wire made the last stage 2.1 ns.
# The trunk is found by the tree builder's name for the register tree's root.
set master [[ord::get_db] findMaster sg13g2_buf_16]
set tree_root [$block findInst clkbuf_0_clk_core_regs]
if { $tree_root == "NULL" } {
  error "the register tree of clk_core has no root buffer clkbuf_0_clk_core_regs"
}
set trunk [[$tree_root findITerm A] getNet]
lassign [[$tree_root findITerm A] getAvgXY] found trunk_x trunk_y
set trunk_x [microns $trunk_x]
set trunk_y [microns $trunk_y]

proc repeater_chain { net x0 y0 x1 y1 name step } {
  global master
  set dx [expr { $x1 - $x0 }]
  set dy [expr { $y1 - $y0 }]
  set count [expr { int((abs($dx) + abs($dy)) / $step) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $index * $step }]
    if { $along <= abs($dx) } {
      set x [expr { $x0 + ($dx < 0 ? -$along : $along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)) }]
    }
    set next [clock_net ${name}_$index]
    place_buffer $master ${name}_repeater_$index $net $next $x $y
    set net $next
  }
  return $net
}

set groups [dict create]
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  set group [expr { [lsearch $plan(rows) $row] / 3 }]
  foreach column {west east} wrapper [list $west $east] {
    foreach term $sram_pins {
      if { [string match "$wrapper.*" [[$term getInst] getName]] } {
        dict lappend groups $column,$group $term
      }
    }
  }
}
foreach column {west east} {
  foreach group {0 1} {
    set terms [dict get $groups $column,$group]
    lassign [centre $terms] x y
    set name clk_core_sram_${column}_$group
    set feed [repeater_chain $trunk $trunk_x $trunk_y $x $y $name 250.0]
    set group_net [clock_net $name]
    place_buffer $master clock_sram_${column}_$group $feed $group_net $x $y
    foreach term $terms {
      $term connect $group_net
    }
  }
}
legalize

# Fanout of the trees
# The tree builder can give a small tree's root more than eight loads, and a
# balancing buffer near an ECO area more than six. Such a driver gets copies
# on the same input, each taking a group of neighbouring loads.
set regions [plan_regions]
proc near_eco { term } {
  global regions
  lassign [$term getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  foreach area {eco_north eco_south} {
    lassign [dict get $regions $area] x0 y0 x1 y1
    if { hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1)) <= 50.0 } {
      return 1
    }
  }
  return 0
}
set copies 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set loads [loads_of [$output getNet]]
  set limit 8
  foreach term [concat [list $output] $loads] {
    if { [near_eco $term] } {
      set limit 6
    }
  }
  if { [llength $loads] <= $limit } {
    continue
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
  set parts [expr { ([llength $loads] + $limit - 1) / $limit }]
  set size [expr { ([llength $loads] + $parts - 1) / $parts }]
  set input [[$inst findITerm A] getNet]
  if { [llength [loads_of $input]] + $parts - 1 > 8 } {
    error "clock driver [$inst getName] has [llength $loads] loads and its parent has no room"
  }
  for { set part 1 } { $part < $parts } { incr part } {
    set moved [lrange $loads [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
    set net [clock_net "[[$output getNet] getName]_part$part"]
    place_buffer [$inst getMaster] "[$inst getName]_part$part" $input $net {*}[centre $moved]
    foreach term $moved {
      $term disconnect
      $term connect $net
    }
    incr copies
  }
}
puts "Clock drivers added for fanout: $copies"
legalize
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
