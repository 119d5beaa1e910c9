# Routed repair: rounds of extraction, repair at every corner, incremental
# route and antenna repair on the routed database, kept while they improve.

set input_db 5_2_route.odb
set corners {slow typ fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/legalize.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
set work $::env(RESULTS_DIR)/5_3_repair
file mkdir $work

# Extraction
# The kit's OpenRCX rules at nominal, with the technology LEF's via
# resistance, and capacitance 12% up at the slow corner and 12% down at the
# fast one, as the sign-off command builds its corners from the same rules.
# It runs in a session of its own on the written database (the hand-off's
# extraction script): extracted in this session, the wires came back to the
# router with non-orthogonal segments (DRT-1010) and stopped it.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc extract { name db_file } {
  global rules work corners
  file mkdir $work/$name/work
  exec env HANDOFF_DB=$db_file HANDOFF_DIR=$work/$name HANDOFF_RCX_RULES=$rules \
    {HANDOFF_SPEF_CORNERS=slow 1.12 typ 1.0 fast 0.88} DESIGN_NAME=parasitics \
    openroad -exit -no_init -threads $::env(NUM_CORES) -log $work/$name/extract.log \
    $::env(FLOW_DIR)/handoff_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $work/$name/parasitics_$corner.spef
  }
}

# Figures of a round
proc violations { kind } {
  utl::teeStringBegin
  report_check_types -violators -$kind
  set log [utl::teeStringEnd]
  return [llength [regexp -all -inline -line {VIOLATED} $log]]
}
proc figures { name } {
  set setup [expr { 1e9 * [sta::worst_slack_cmd max] }]
  set hold [expr { 1e9 * [sta::worst_slack_cmd min] }]
  set tns [expr { 1e9 * [sta::total_negative_slack_cmd max] }]
  set slew [violations max_slew]
  set capacitance [violations max_capacitance]
  set antennas [check_antennas]
  puts [format "Routed repair %s: setup %.3f ns, TNS %.2f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets" \
    $name $setup $tns $hold $slew $capacitance $antennas]
  return [list $setup $hold $slew $capacitance $antennas]
}
# A round is better when it moves the worst slack of setup or hold up, or
# lowers the count of slew and capacitance misses, and makes neither slack
# worse by more than 10 ps nor the count higher. The count is one figure: a
# round that took setup from -1.32 to -0.05 ns and capacitance misses from
# 12 to 1 left one slew miss more, and was thrown away when each kind counted
# alone.
proc better { new old } {
  lassign $new setup hold slew capacitance
  lassign $old old_setup old_hold old_slew old_capacitance
  set misses [expr { $slew + $capacitance }]
  set old_misses [expr { $old_slew + $old_capacitance }]
  if { $setup < $old_setup - 0.01 || $hold < $old_hold - 0.01 || $misses > $old_misses } {
    return 0
  }
  return [expr { $setup > $old_setup + 0.01 || $hold > $old_hold + 0.01 || $misses < $old_misses }]
}
proc clean { figures } {
  lassign $figures setup hold slew capacitance antennas
  return [expr { $setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $capacitance == 0 && $antennas == 0 }]
}

# Macro inputs over their slew limit
# repair_design works from estimated wires, and in run signoff-08 it left an
# SRAM address pin 20 ps over the macro's 0.595 ns limit, at the end of a
# 380 um net from a two-drive buffer. Each macro input that the last
# extraction shows over its limit gets a buffer of its own just outside the
# macro, so that the long wire ends on a standard cell's input.
proc macro_slew_pins { } {
  utl::teeStringBegin
  report_check_types -violators -max_slew -verbose
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set pins {}
  foreach {line name} [regexp -all -inline -line {^Pin (\S+) } $log] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $cut - 1 }]]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] && [lsearch -exact $pins $name] < 0 } {
      lappend pins $name
    }
  }
  return $pins
}
proc buffer_macro_pins { pins round } {
  set block [ord::get_db_block]
  set count 0
  foreach name $pins {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $cut - 1 }]]]
    set term [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
    set pin [$term getBBox]
    set macro [$inst getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set gap [expr { 2 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
    # the side nearest the pin
    set sides [list [list [expr { $y - [$macro yMin] }] $x [expr { [$macro yMin] - $gap }]] \
      [list [expr { [$macro yMax] - $y }] $x [expr { [$macro yMax] + $gap }]] \
      [list [expr { $x - [$macro xMin] }] [expr { [$macro xMin] - $gap }] $y] \
      [list [expr { [$macro xMax] - $x }] [expr { [$macro xMax] + $gap }] $y]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] depth bx by
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] \
      -location [list [microns $bx] [microns $by]] \
      -buffer_name macro_pin_buffer_${round}_$count -net_name macro_pin_net_${round}_$count
    puts "Routed repair round $round: buffer for $name"
    incr count
  }
  return $count
}

# Weak drivers on failing paths
# repair_timing may only size and swap on the routed database, and the
# kit's o21ai, a22oi and xnor2 have a single size, so a path that a
# one-drive cell of those slows on a long net stays short. In the layout of
# 8594966 two butterfly endpoints missed by 0.03 ns behind an a22oi_1 and
# an xnor2_1 of 0.67 ns each, on 50 and 30 fF. On each path that the last
# extraction shows
# failing, the slowest stage whose driver is of size 1 and takes over
# 0.4 ns hands its loads to a buffer beside it. The buffers go in after the
# round's timing repair, which would otherwise time the driver on the whole
# extracted wire with the buffer added to it.
proc weak_driver_nets { } {
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    set worst ""
    set worst_delay 0.4
    set previous_arrival ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous_arrival != "" && [get_property $pin direction] == "output" } {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set delay [expr { $arrival - $previous_arrival }]
        if { [string match *_1 $cell] && $delay > $worst_delay } {
          set worst $pin
          set worst_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if { $worst != "" } {
      set net [get_nets -of_objects $worst]
      if { [lsearch -exact $nets [get_full_name $net]] < 0 } {
        lappend nets [get_full_name $net]
        puts [format "weak driver %s (%s), %.3f ns" [get_full_name $worst] \
          [get_property [get_cells -of_objects $worst] ref_name] $worst_delay]
      }
    }
  }
  return $nets
}
# Each net's loads go behind one buffer beside its driver.
proc buffer_drivers { nets cell prefix round } {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        lassign [[$term getInst] getLocation] x y
      }
    }
    insert_buffer -buffer_cell $cell -net [get_nets $name] -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_buffer_${round}_$count -net_name ${prefix}_net_${round}_$count
    incr count
  }
  return $count
}

# Overloaded drivers
# A net whose driver the extraction shows over its capacitance limit, or
# whose load pin is over its slew limit other than at a macro, gets an
# eight-drive buffer beside its driver that takes all its loads.
proc overloaded_nets { macro_pins } {
  set nets {}
  foreach kind {max_slew max_capacitance} {
    utl::teeStringBegin
    report_check_types -violators -$kind -verbose
    set log [utl::teeStringEnd]
    foreach {line name} [regexp -all -inline -line {^Pin (\S+) } $log] {
      if { [lsearch -exact $macro_pins $name] >= 0 } {
        continue
      }
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if { [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
        puts "overloaded net $net at $name"
      }
    }
  }
  return $nets
}
# Net signatures
# A net whose pins changed or moved loses its detailed wires, so that the
# incremental route redoes it.
proc net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins "[$inst getName]/[[$term getMTerm] getName]@[$inst getOrigin]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract round0 $::env(RESULTS_DIR)/5_2_route.odb
set best [figures round0]
set best_db $::env(RESULTS_DIR)/5_2_route.odb
# Each round reroutes the nets it changed, about 15 minutes on eight threads
# with the extraction. Two rounds left 4 slew and 6 capacitance misses that
# the last extraction showed, so three rounds are the default and
# ROUTED_REPAIR_ROUNDS asks for another number.
set rounds [expr { [info exists ::env(ROUTED_REPAIR_ROUNDS)] ? $::env(ROUTED_REPAIR_ROUNDS) : 3 }]
for { set round 1 } { $round <= $rounds && ![clean $best] } { incr round } {
  set before [net_signatures]
  set macro_pins [macro_slew_pins]
  set weak_nets [weak_driver_nets]
  set overloaded [overloaded_nets $macro_pins]
  remove_fillers
  global_route -start_incremental

  # Repair
  # The nets it changes are estimated from placement until the next
  # extraction, which found up to 0.37 pF on nets it had repaired to the
  # 0.30 pF limit, 23% over. The margins of 25% cover that gap.
  # Only the first round runs repair_design. It also splits every net over
  # the fanout limit of 8, which antenna diodes push there after routing,
  # and in the layout of 8594966 such splits put a one-drive buffer on
  # 150 fF in a FIR path and took setup from -0.459 to -0.510 ns (first
  # round) and from -0.028 to -0.500 ns (second round) after extraction.
  # Later rounds buffer the drivers that the extraction shows over their
  # limits instead.
  if { $round == 1 && [lindex $best 2] + [lindex $best 3] > [llength $macro_pins] } {
    repair_design -slew_margin 25 -cap_margin 25
  } elseif { $round > 1 } {
    buffer_drivers $overloaded sg13g2_buf_8 overload $round
  }
  buffer_macro_pins $macro_pins $round
  repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone" -setup_margin 0.02
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.05
  buffer_drivers $weak_nets sg13g2_buf_4 weak_driver $round
  legalize

  # Incremental route
  set after [net_signatures]
  set changed 0
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      set net [$block findNet $name]
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "Routed repair round $round: $changed nets changed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion_$round.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args

  # Antennas
  for { set pass 0 } { $pass < 1 && [check_antennas] } { incr pass } {
    remove_fillers
    unset_dont_touch [get_nets sram_read_*]
    lift_partial_blockages
    repair_antennas -ratio_margin 10
    restore_partial_blockages
    set_dont_touch [get_nets sram_read_*]
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }

  write_db $work/round$round.odb
  extract round$round $work/round$round.odb
  set result [figures round$round]
  if { ![better $result $best] } {
    puts "Routed repair round $round did not improve, keeping [file tail $best_db]"
    break
  }
  set best $result
  set best_db $work/round$round.odb
}

# Best database
file copy -force $best_db $::env(RESULTS_DIR)/5_3_repair.odb
set report [open $::env(REPORTS_DIR)/5_3_repair.txt w]
puts $report [format "kept %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets" \
  [file tail $best_db] {*}$best]
close $report
