# Steps of the overflow ECO, shared by its patch, repair and reroute rounds.

proc record_line { line } {
  puts $::record $line
  flush $::record
  puts "ECO: $line"
}

proc routed_database { } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Extraction
# The kit's OpenRCX rules at nominal, with capacitance 12% up at the slow
# corner and 12% down at the fast one, as the routed repair and the sign-off
# command build their corners.
# Extraction in a session of its own on a written database, as in the
# routed repair: extracted in this session, the wires reach the router with
# non-orthogonal segments (DRT-1010).
proc extract { name db_file } {
  global work corners
  file mkdir $work/$name/work
  exec env HANDOFF_DB=$db_file HANDOFF_DIR=$work/$name \
    HANDOFF_RCX_RULES=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    {HANDOFF_SPEF_CORNERS=slow 1.12 typ 1.0 fast 0.88} DESIGN_NAME=parasitics \
    openroad -exit -no_init -threads 4 -log $work/$name/extract.log \
    $::env(FLOW_DIR)/handoff_extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $work/$name/parasitics_$corner.spef
  }
}

proc worst_slack_of { pattern kind } {
  set worst ""
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin slack_$kind]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst == "" ? "none" : [format "%.3f" $worst] }]
}

proc timing_figures { } {
  set setup [expr { 1e9 * [sta::worst_slack_cmd max] }]
  set hold [expr { 1e9 * [sta::worst_slack_cmd min] }]
  set tns [expr { 1e9 * [sta::total_negative_slack_cmd max] }]
  set accumulator [worst_slack_of {u_accum.*0_write_data*/D} max]
  set apb [worst_slack_of {u_apb_regs.p*/D} max]
  return [format "setup %.3f ns, TNS %.2f ns, hold %.3f ns, write data setup %s ns, APB outputs setup %s ns" \
    $setup $tns $hold $accumulator $apb]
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

proc destroy_changed_wires { before } {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      set wire [[$block findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  return $changed
}

# Cell places: name -> {x y master status}
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $places
}

proc write_places { path } {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName] [join [$inst getLocation]] [[$inst getMaster] getName]"
  }
  close $file
}

proc lock_cells { places } {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The registers whose pins the patch moved stay free, so that hold repair
# can buffer their inputs. Cells that are dont_touch already, the spares
# among them, keep it when the others are released.
proc hold_old_cells { places } {
  set block [ord::get_db_block]
  set held {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if { $inst != "NULL" && ![dict exists $::eco_rewired $name] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_old_cells { held } {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Added, removed, resized and moved cells against an earlier set of places
proc compare_places { before } {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    # The last fill is placed anew and is no cell of the patch.
    if { ![dict exists $before $name] } {
      if { ![[$inst getMaster] isFiller] } {
        lappend added $name
      }
      continue
    }
    lassign [dict get $before $name] x y master
    if { [[$inst getMaster] getName] != $master } {
      lappend resized $name
    }
    if { [list $x $y] != [$inst getLocation] } {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name place} $before {
    if { ![dict exists $seen $name] } {
      lappend removed $name
    }
  }
  return [list $added $removed $resized $moved]
}

proc placement_changes { before } {
  lassign [compare_places $before] added removed resized moved
  return [format "cells added %d, removed %d, resized %d, moved %d (added or moved %d)" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] \
    [expr { [llength $added] + [llength $moved] }]]
}

# Exceptions to revision B's frozen clock tree and placement: the new flops,
# which join existing clock leaves as sinks, and the cells that the patch
# removes. Anything else that the ECO changed in the tree or moved stays for
# the sign-off command to find. A removed clock cell or macro stops the ECO,
# since no exception may cover one.
proc write_frozen_exceptions { before path } {
  lassign [compare_places $before] added removed resized moved
  set block [ord::get_db_block]
  set sinks {}
  foreach name $added {
    if { [regexp {^sg13g2_s?df} [[[$block findInst $name] getMaster] getName]] } {
      lappend sinks $name
    }
  }
  foreach name $removed {
    set master [lindex [dict get $before $name] 2]
    if { [regexp {^(sg13g2_s?lgcp|RM_)} $master] || [regexp {^(clkbuf|clkload|leaf_)} $name] } {
      error "the ECO removed $name ($master), which no exception may cover"
    }
  }
  set file [open $path w]
  puts $file "# Written by flow/eco.tcl from the ECO's own cell comparison."
  puts $file "\[frozen\]"
  puts $file "reason = \"The [llength $sinks] flops that the ECO adds join existing clock leaves as new sinks, and the [llength $removed] cells that it removes are the logic that the patch replaces.\""
  puts $file "except = \["
  foreach name [concat [lsort $sinks] [lsort $removed]] {
    puts $file "  \"[string map {\\ {}} $name]\","
  }
  puts $file "\]"
  close $file
  return [format "frozen exceptions: %d new clock sinks, %d removed cells" [llength $sinks] [llength $removed]]
}

proc repair_changes { before } {
  lassign [compare_places $before] added removed resized moved
  return [format "%d cells added, %d removed, %d resized" [llength $added] [llength $removed] [llength $resized]]
}

# Patch
# The patch names cells and nets as the Verilog writer spells them, without
# escapes, so names are looked up through a table of the unescaped ones.
proc apply_patch { path } {
  global eco_insts eco_nets
  set block [ord::get_db_block]
  array unset eco_insts
  array unset eco_nets
  foreach inst [$block getInsts] {
    set eco_insts([string map {\\ {}} [$inst getName]]) $inst
  }
  foreach net [$block getNets] {
    set eco_nets([string map {\\ {}} [$net getName]]) $net
  }
  set ::eco_touched {}
  set ::eco_created [dict create]
  set ::eco_rewired [dict create]
  source $path
  foreach name [lsort -unique $::eco_touched] {
    set net [$block findNet $name]
    if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  global_connect
}

proc eco_net { name } {
  global eco_nets
  if { [info exists eco_nets($name)] } {
    error "net $name already exists"
  }
  set eco_nets($name) [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_cell { master name x y } {
  global eco_insts
  if { [info exists eco_insts($name)] } {
    error "instance $name already exists"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set eco_insts($name) $inst
  dict set ::eco_created $name 1
}

proc eco_connect { inst_name pin net_name } {
  global eco_insts eco_nets
  if { ![dict exists $::eco_created $inst_name] } {
    dict set ::eco_rewired [$eco_insts($inst_name) getName] 1
  }
  set term [$eco_insts($inst_name) findITerm $pin]
  if { [$term getNet] != "NULL" } {
    lappend ::eco_touched [[$term getNet] getName]
    $term disconnect
  }
  $term connect $eco_nets($net_name)
}

proc eco_remove { inst_name } {
  global eco_insts
  foreach term [$eco_insts($inst_name) getITerms] {
    if { [$term getNet] != "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} } {
      lappend ::eco_touched [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $eco_insts($inst_name)
  unset eco_insts($inst_name)
}

# New loads on tight nets
# A copy that reads a net of one of revision A's tight paths adds its pin and
# wire to that path: two decode copies on paddr[5] after its input buffer
# cost the APB register write path 0.22 ns (runs/eco-05), which the repair
# cannot win back, since it may change only the new cells. The setup slack
# of each net that the patch will load is read before the patch, and the new
# loads of a net under the limit go behind one buffer beside its driver.
# The limit was 0.5 ns until run signoff-09, where two decode copies on a
# nor2_1 of the APB write decode, whose net had at least 0.5 ns, cost its
# path at least 0.57 ns and left revision B at -0.070 ns.
# A new flop's reset pin is left on the reset net: the patch joins it where
# that net already runs, and behind a buffer at a far driver the five new
# flops' resets had drawn 400 um of wire from one small buffer (399 fF and
# 2.59 ns of slew at the pins in run signoff-08). Its clock pin is left on
# the leaf that the patch chose, since a buffer there would be a new cell in
# the frozen clock tree. With the 1 ns limit a clock leaf's driver falls
# under it (0.909 ns in the ECO stage of run signoff-10).
set isolate_slack_limit 1.0
set isolate_skip_pins {RESET_B CLK}

proc tight_patch_nets { path } {
  global isolate_slack_limit
  set file [open $path]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set tight [dict create]
  foreach {all name} [regexp -all -inline -line {^eco_connect \{[^\}]*\} \S+ \{([^\}]*)\}$} $text] {
    if { [dict exists $tight $name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set slack [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slack_max]
        if { $slack != "" && $slack != "INF" && $slack < $isolate_slack_limit } {
          dict set tight $name $slack
        }
      }
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        set slack [get_property [get_ports [$port getName]] slack_max]
        if { $slack != "" && $slack != "INF" && $slack < $isolate_slack_limit } {
          dict set tight $name $slack
        }
      }
    }
  }
  return $tight
}

proc isolate_new_loads { tight } {
  set block [ord::get_db_block]
  set added 0
  dict for {name slack} $tight {
    set net [$block findNet $name]
    set loads {}
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      } elseif { [$term isInputSignal] && [dict exists $::eco_created [[$term getInst] getName]]
                 && [[$term getMTerm] getName] ni $::isolate_skip_pins } {
        lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set first [$term getInst]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    lassign [expr { $driver != "NULL" ? [$driver getLocation] : [$first getLocation] }] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name eco_isolate_$added -net_name eco_isolate_net_$added
    record_line [format "new loads of %s (setup slack %.3f ns before the patch): %d behind eco_isolate_%d" \
      $name $slack [llength $loads] $added]
    incr added
  }
  return $added
}

# Timing repair on the new cells
# Only the cells that the patch added may be sized or buffered, so every
# other instance is held with dont_touch while repair runs, and only the
# new ones are legalized again. The hold is set before the parasitics are
# read and the incremental route starts, since changing it later leaves the
# estimator inconsistent (EST-0104).
proc repair_new_cells { before_places parasitics } {
  global routed
  set held [hold_old_cells $before_places]
  # Extracted parasitics are those that the caller has just read.
  if { $parasitics != "extracted" } {
    estimate_parasitics -global_routing
  }
  set before_nets [net_signatures]
  set places [cell_places]
  global_route -start_incremental
  # The estimator keeps the nets that the patch changed as invalid, and
  # repair then stops on EST-0104 with routed parasitics. The repair then
  # runs on placement parasitics, which it can update.
  # The resizer stops with RSZ-3006 where a net it would buffer has loads
  # among the held cells; that is recorded like a failed repair step.
  if { [catch { repair_design -slew_margin 0 -cap_margin 0 } message] } {
    if { ![string match "*EST-0104*" $message] } {
      record_line "repair_design failed: $message"
    } else {
      record_line "repair on placement parasitics after EST-0104"
      estimate_parasitics -placement
      if { [catch { repair_design -slew_margin 0 -cap_margin 0 } message] } {
        record_line "repair_design failed: $message"
      }
    }
  }
  # A repair step that fails leaves the patch as it is, and the record says so.
  # No unbuffering: on the layout with spares, repair_timing crashed (signal
  # 11) in its estimate of slews after a buffer removal, and only the new
  # cells may change anyway.
  foreach step {
    {repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,clone" -setup_margin 0.02}
    {repair_timing -hold -hold_margin 0.02 -setup_margin 0.05}
  } {
    if { [catch $step message] } {
      record_line "[lindex $step 0] [lindex $step 1] failed: $message"
    }
  }
  if { [catch { hold_delay_cells $before_places } message] } {
    record_line "hold delay cells failed: $message"
  } else {
    record_line "hold delay cells: $message"
  }
  release_old_cells $held
  record_line "repair: [repair_changes $places]"
  set locked [lock_cells $before_places]
  legalize
  unlock_cells $locked
  global_connect
  record_line "nets rerouted after repair: [destroy_changed_wires $before_nets]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_repair.rpt
}

# Hold at the patch's flops
# repair_timing -hold stops on the held cells (RSZ-3009), so a flop input
# that a new cell drives, or any input of a new flop, gets delay cells of
# its own when it misses hold, up to three. Each goes on the input pin of
# the worst hold path that has the most setup slack, not at the flop: an APB
# register's input can be tight for setup and hold at once, and a delay cell
# at its D pin broke setup there (runs/eco-04). A held cell's pin is freed
# for the insertion alone, so no old cell is moved or resized.
set hold_delay_cell sg13g2_dlygate4sd3_1
# About the delay cell's delay at the slow corner, 0.54 to 0.71 ns at light
# loads, with margin
set hold_delay_setup_room 0.8
set hold_delay_margin 0.05

proc hold_delay_site { pin } {
  set best ""
  set best_setup -1e9
  # The path's pins are gathered first: a slack query searches again and
  # frees the path's points (signal 11 otherwise).
  set pins {}
  set points [get_property [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0] points]
  # The first point is the launching clock pin or the input port.
  foreach point [lrange $points 1 end] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin direction] == "input" } {
      lappend pins $point_pin
    }
  }
  foreach candidate $pins {
    set term [sta::sta_to_db_pin $candidate]
    if { $term == "NULL" || [[[$term getInst] getMaster] isBlock] } {
      continue
    }
    set setup [get_property $candidate slack_max]
    if { $setup != "" && $setup != "INF" && $setup > $best_setup } {
      set best $candidate
      set best_setup $setup
    }
  }
  return [list $best $best_setup]
}

proc hold_delay_cells { before_places } {
  global hold_delay_cell hold_delay_setup_room hold_delay_margin
  set added 0
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      continue
    }
    set new_flop [expr { ![dict exists $before_places [$inst getName]] }]
    foreach input {D SCD} {
      set term [$inst findITerm $input]
      set net [$term getNet]
      if { $net == "NULL" } {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { !$new_flop && ($driver == "NULL" || [dict exists $before_places [$driver getName]]) } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$input"]
      # The margin covers the routing after this step, which cost up to
      # 0.05 ns on placement parasitics' figure (runs/eco-05).
      for { set round 0 } { $pin != "" && $round < 3 } { incr round } {
        set slack [get_property $pin slack_min]
        if { $slack == "" || $slack == "INF" || $slack >= $hold_delay_margin } {
          break
        }
        lassign [hold_delay_site $pin] site setup
        if { $site == "" || $setup < $hold_delay_setup_room } {
          lappend left [format "%s/%s (hold %.3f ns, setup room %.3f ns)" [$inst getName] $input $slack $setup]
          break
        }
        set site_term [sta::sta_to_db_pin $site]
        set site_inst [$site_term getInst]
        set held [$site_inst isDoNotTouch]
        $site_inst setDoNotTouch 0
        lassign [$site_inst getLocation] x y
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $site -location [list [microns $x] [microns $y]] \
          -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        $site_inst setDoNotTouch $held
        incr added
      }
    }
  }
  if { [llength $left] > 0 } {
    record_line "hold left without room for a delay cell: [join $left {, }]"
  }
  return $added
}

# Hold on extracted parasitics
# The delay cells of the repair are placed on placement parasitics, which
# read held_clear's hold 0.1 ns better than the routed design did
# (runs/eco-05). A miss left after routing gets its delay cells on the
# extracted parasitics that the caller has read, and only their nets are
# routed again. Returns whether cells were added.
proc routed_hold_pass { before_places } {
  global routed
  if { [sta::worst_slack_cmd min] >= 0.0 } {
    return 0
  }
  remove_fillers
  set before_nets [net_signatures]
  set places [cell_places]
  global_route -start_incremental
  set held [hold_old_cells $before_places]
  set added [hold_delay_cells $before_places]
  release_old_cells $held
  record_line "routed hold pass: $added delay cells"
  set locked [lock_cells $places]
  legalize
  unlock_cells $locked
  global_connect
  record_line "nets rerouted after the routed hold pass: [destroy_changed_wires $before_nets]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_hold.rpt
  route_and_repair_antennas
  return [expr { $added > 0 }]
}

# Detailed route, antenna repair with further routes, then fill
proc route_and_repair_antennas { } {
  global route_args fill_cells
  detailed_route {*}$route_args
  for { set round 0 } { $round < 2 && [check_antennas] } { incr round } {
    unset_dont_touch [get_nets sram_read_*]
    lift_partial_blockages
    repair_antennas -ratio_margin 10
    check_placement
    restore_partial_blockages
    set_dont_touch [get_nets sram_read_*]
    detailed_route {*}$route_args
  }
  filler_placement $fill_cells
  global_connect
}

# Violations in the router's DRC report. A missing report fails.
proc drc_count { path } {
  if { ![file exists $path] } {
    error "no DRC report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [llength [regexp -all -inline -line {^\s*violation type:} $text]]
}
