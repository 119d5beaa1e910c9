# Revision C: the discard change in metal and via layers alone, on revision
# B's routed database. One island of spares beside the tap loop takes the two
# new flops and the gates, spare buffers of the islands on the way carry the distant
# signals to it, and only the nets whose pins changed are routed again. No
# cell is added, removed, moved or resized. METAL_INPUT names the input.

set input $::env(METAL_INPUT)
set work $::env(METAL_WORK)
set results $::env(RESULTS_DIR)
file mkdir $work $results $::env(REPORTS_DIR)

# load.tcl reads its database from RESULTS_DIR
set corners {slow typ fast}
set input_db [file tail $input]
set ::env(RESULTS_DIR) [file dirname [file normalize $input]]
source $::env(FLOW_DIR)/load.tcl
set ::env(RESULTS_DIR) $results
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_constraints $::env(FLOW_DIR)/../constraints/rumilly_eq_eco.sdc
set_propagated_clock [all_clocks]

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1]
set record [open $::env(REPORTS_DIR)/6_metal.txt w]

# Netlist helpers
proc flop_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one register $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Clock gates end the trace like registers, since their outputs are clocks.
proc is_register { inst } {
  return [regexp {^sg13g2_(s?df|dll|s?lgcp)} [[$inst getMaster] getName]]
}

proc is_plain_buffer { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# A net and every net below it through buffers
proc buffer_tree { net } {
  set nets [list $net]
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [is_plain_buffer [$term getInst]] } {
      set output [[$term getInst] findITerm X]
      if { [$output getNet] != "NULL" } {
        lappend nets {*}[buffer_tree [$output getNet]]
      }
    }
  }
  return $nets
}

# Input pins of the tree that are not buffers
proc tree_sinks { net } {
  set sinks {}
  foreach tree_net [buffer_tree $net] {
    foreach term [$tree_net getITerms] {
      if { [$term isInputSignal] && ![is_plain_buffer [$term getInst]] } {
        lappend sinks $term
      }
    }
  }
  return $sinks
}

# Registers that an input pin reaches through logic, by name
proc reached_registers { term { depth 0 } } {
  set inst [$term getInst]
  if { [is_register $inst] } {
    return [list [$inst getName]]
  }
  if { $depth > 12 } {
    error "the logic after [$inst getName] is deeper than the trace allows"
  }
  set reached {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend reached {*}[reached_registers $load [expr { $depth + 1 }]]
      }
    }
  }
  return [lsort -unique $reached]
}

# The sinks of a signal that feed only the named unit's registers. A sink
# whose logic also feeds other registers cannot be moved alone and stops
# the change, unless it is an inverter whose loads each feed one side only:
# such an inverter is returned in the second list, with the loads on the
# unit's side, so that a spare inverter can take those loads over. Scan
# inputs stay on the chain's own net.
proc unit_sinks { net unit } {
  set moved {}
  set split {}
  foreach term [tree_sinks $net] {
    if { [[$term getMTerm] getName] in {SCD SCE} } {
      continue
    }
    set registers [reached_registers $term]
    set inside [lsearch -all -inline $registers "$unit.*"]
    if { [llength $inside] == [llength $registers] } {
      lappend moved $term
    } elseif { [llength $inside] > 0 } {
      set inst [$term getInst]
      if { ![regexp {^sg13g2_inv_} [[$inst getMaster] getName]] } {
        error "[$inst getName]/[[$term getMTerm] getName] feeds $unit and other registers"
      }
      set unit_loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set reached [reached_registers $load]
        set load_inside [lsearch -all -inline $reached "$unit.*"]
        if { [llength $load_inside] == [llength $reached] } {
          lappend unit_loads $load
        } elseif { [llength $load_inside] > 0 } {
          error "[[$load getInst] getName]/[[$load getMTerm] getName] feeds $unit and other registers"
        }
      }
      lappend split [list $inst $unit_loads]
    }
  }
  if { [llength $moved] + [llength $split] == 0 } {
    error "no sink of [$net getName] feeds $unit"
  }
  return [list $moved $split]
}

# The free spare of a kind nearest a point, outside the island given, and
# its distance
proc nearest_free_spare { kind x y skip_island } {
  set found NULL
  set nearest 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_spare $inst] || ![string match "*_${kind}_*" [$inst getName]] || [spare_in_use $inst]
         || [spare_island_of $inst] == $skip_island } {
      continue
    }
    lassign [location_of $inst] ix iy
    if { abs($ix - $x) + abs($iy - $y) < $nearest } {
      set found $inst
      set nearest [expr { abs($ix - $x) + abs($iy - $y) }]
    }
  }
  return [list $found $nearest]
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Spare gates are dont_touch, which also bars a change to their pins, so it
# is lifted around each change.
proc attach { inst pin net } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $held
  record_line "  [$inst getName]/$pin -> [$net getName]"
}

proc location_of { inst } {
  return [inst_centre $inst]
}

proc spare_cell { island kind } {
  set inst [[ord::get_db_block] findInst [format "spare_%02d_%s" $island $kind]]
  if { $inst == "NULL" } {
    error "no spare [format "spare_%02d_%s" $island $kind]"
  }
  if { [spare_in_use $inst] } {
    error "spare [$inst getName] is in use"
  }
  return $inst
}

# Signal delivery
# A signal is taken from the net of its buffer tree that comes nearest the
# destination and has a slot free, then through spare buffers about 150 um
# apart, each the free one nearest the next point on the straight line. The
# net that reaches the destination is returned.
# Hops of 300 um left a spare buffer's input at an antenna ratio of 378
# against 200, from Metal3 and Metal4 alone (run signoff-08), and the change
# may add no diode, so the hop is half that.
set delivery_hop 150.0
proc pin_distance { net x y } {
  set nearest 1e9
  foreach term [$net getITerms] {
    lassign [location_of [$term getInst]] tx ty
    set nearest [expr { min($nearest, abs($tx - $x) + abs($ty - $y)) }]
  }
  return $nearest
}

proc deliver { source name x y } {
  set best NULL
  set best_distance 1e9
  foreach net [buffer_tree $source] {
    if { [net_loads $net] >= 8 } {
      continue
    }
    set distance [pin_distance $net $x $y]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "no net of [$source getName] has a free slot"
  }
  set net $best
  set hop 0
  while { $best_distance > $::delivery_hop } {
    # The point one hop along the way, as the net's nearest pin sees it
    set from_x $x
    set from_y $y
    foreach term [$net getITerms] {
      lassign [location_of [$term getInst]] tx ty
      if { abs($tx - $x) + abs($ty - $y) == $best_distance } {
        set from_x $tx
        set from_y $ty
      }
    }
    set fraction [expr { $::delivery_hop / $best_distance }]
    set aim_x [expr { $from_x + $fraction * ($x - $from_x) }]
    set aim_y [expr { $from_y + $fraction * ($y - $from_y) }]
    set buffer NULL
    set buffer_error 1e9
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![is_spare $inst] || ![string match *_buf_* [$inst getName]] || [spare_in_use $inst]
           || [spare_island_of $inst] == $::logic_island } {
        continue
      }
      lassign [location_of $inst] bx by
      set left [expr { abs($bx - $x) + abs($by - $y) }]
      set error [expr { abs($bx - $aim_x) + abs($by - $aim_y) }]
      if { $left < $best_distance - $::delivery_hop / 2 && $error < $buffer_error } {
        set buffer $inst
        set buffer_error $error
      }
    }
    # Where no free spare buffer lies a half hop nearer, the last stretch
    # of up to 300 um is driven directly.
    if { $buffer == "NULL" && $best_distance <= 2 * $::delivery_hop } {
      record_line [format "  %s: no spare buffer a half hop nearer, %.0f um driven directly" $name $best_distance]
      break
    }
    if { $buffer == "NULL" } {
      error "no spare buffer on the way for $name"
    }
    attach $buffer A $net
    set net [new_net "${name}_hop$hop"]
    attach $buffer X $net
    lassign [location_of $buffer] bx by
    set best_distance [expr { abs($bx - $x) + abs($by - $y) }]
    record_line [format "  %s hop %d at %.0f, %.0f, %.0f um to go" $name $hop $bx $by $best_distance]
    incr hop
  }
  return $net
}

# Timing before
extract before $input
record_line [format "before: %s" [timing_figures]]
set before_nets [net_signatures]
set before_places [cell_places]
global_route -start_incremental

# Sources
set overflow [[[flop_named u_accum.overflow*] findITerm Q] getNet]
set solver_start [[[flop_named u_sched.solver_start*] findITerm Q] getNet]
set target_valid [[[flop_named u_solver.target_valid*] findITerm Q] getNet]
lassign [unit_sinks $target_valid u_tap_loop] tap_sinks tap_splits
record_line "target_valid sinks in the tap loop: [llength $tap_sinks], shared inverters: [llength $tap_splits]"

# The island beside the tap loop
lassign [spare_target_centre [dict get $spare_targets tap_loop]] tap_x tap_y
set flop NULL
set nearest 1e9
foreach candidate [spare_flops] {
  lassign [location_of $candidate] fx fy
  if { ![spare_in_use $candidate] && hypot($fx - $tap_x, $fy - $tap_y) < $nearest } {
    set flop $candidate
    set nearest [expr { hypot($fx - $tap_x, $fy - $tap_y) }]
  }
}
set island [spare_island_of $flop]
# The island's own buffer fans out the start strobe, so no delivery takes it.
set ::logic_island $island
lassign [location_of $flop] island_x island_y
record_line [format "island %d, discard flop %s at %.0f, %.0f, %.0f um from the tap loop" \
  $island [$flop getName] $island_x $island_y $nearest]
set begun_flop NULL
foreach candidate [spare_flops] {
  if { $candidate != $flop && [spare_island_of $candidate] == $island && ![spare_in_use $candidate] } {
    set begun_flop $candidate
  }
}
if { $begun_flop == "NULL" } {
  error "island $island has no second free flop"
}
record_line "targets-begun flop [$begun_flop getName]"
set start_buffer [spare_cell $island buf_0]
set start_inverter [spare_cell $island inv_0]
set window_gate [spare_cell $island nor2_0]
set begun_gate [spare_cell $island aoi21_0]
set set_gate [spare_cell $island oai21_0]
set hold_gate [spare_cell $island nand2_0]
set next_gate [spare_cell $island nand2_1]
set valid_mux [spare_cell $island mux2_0]

# Start strobe
# Three gates take the start strobe, so it arrives at the island's buffer and
# fans out there instead of loading a net of the schedule's tree.
record_line "start strobe"
set start [new_net solver_start_island]
set start_n [new_net solver_start_island_n]
attach $start_buffer A [deliver $solver_start solver_start_metal $island_x $island_y]
attach $start_buffer X $start
attach $start_inverter A $start
attach $start_inverter Y $start_n

# Targets-begun register
# window = ~(target_valid | begun), and next begun = ~(window | start), an
# AOI21 with both AND inputs on the window.
record_line "targets-begun register"
set target_valid_here [deliver $target_valid target_valid_metal $island_x $island_y]
set begun [new_net targets_begun]
set window [new_net discard_window]
set begun_next [new_net targets_begun_next]
attach $begun_flop Q $begun
attach $window_gate A $target_valid_here
attach $window_gate B $begun
attach $window_gate Y $window
attach $begun_gate A1 $window
attach $begun_gate A2 $window
attach $begun_gate B1 $start
attach $begun_gate Y $begun_next
attach $begun_flop D $begun_next

# Discard register
# next = (overflow & (start | window)) | (discard & ~start), as the NAND2 of
# an OAI21 for the first term and a NAND2 of discard and ~start.
record_line "discard register"
set discard [new_net solution_discard]
set set_n [new_net discard_set_n]
set hold_n [new_net discard_hold_n]
set next [new_net discard_next]
attach $flop Q $discard
attach $set_gate A1 $start
attach $set_gate A2 $window
attach $set_gate B1 [deliver $overflow overflow_metal $island_x $island_y]
attach $set_gate Y $set_n
attach $hold_gate A $discard
attach $hold_gate B $start_n
attach $hold_gate Y $hold_n
attach $next_gate A $set_n
attach $next_gate B $hold_n
attach $next_gate Y $next
attach $flop D $next

# Clock, scan enable and reset from the nearest nets with a slot
foreach register [list $flop $begun_flop] {
  foreach {pin kind} {CLK clock SCE scan_enable RESET_B reset} {
    set open_nets {}
    foreach net [spare_feed_nets $kind] {
      if { [net_loads $net] < 8 } {
        lappend open_nets $net
      }
    }
    lassign [nearest_feed_net $register $open_nets] net distance
    if { $net == "NULL" } {
      error "no $kind net with a free slot beside [$register getName]"
    }
    record_line [format "%s of %s from %s, %.1f um away, %d loads before" $kind [$register getName] \
      [$net getName] $distance [net_loads $net]]
    attach $register $pin $net
  }
}

# Scan chain
# The two flops go into the chain link nearest them on clk_core: the discard
# flop's scan input takes the link's net, the targets-begun flop follows it,
# and the link's flop takes the targets-begun flop's output.
set link NULL
set link_distance 1e9
foreach inst [$block getInsts] {
  if { [is_spare $inst] || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  set scan_net [[$inst findITerm SCD] getNet]
  if { $scan_net == "NULL" } {
    continue
  }
  set driver NULL
  foreach term [$scan_net getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    }
  }
  if { $driver == "NULL" || ![regexp {^sg13g2_sdf} [[$driver getMaster] getName]] } {
    continue
  }
  if { [clock_root $inst] != "clk_core" || [clock_root $driver] != "clk_core" } {
    continue
  }
  lassign [location_of $inst] nx ny
  lassign [location_of $driver] px py
  set distance [expr { hypot($nx - $island_x, $ny - $island_y) + hypot($px - $island_x, $py - $island_y) }]
  if { $distance < $link_distance } {
    set link $inst
    set link_distance $distance
  }
}
if { $link == "NULL" } {
  error "no clk_core scan link beside the island"
}
set link_net [[$link findITerm SCD] getNet]
record_line [format "scan link into %s from net %s, %.0f um" [$link getName] [$link_net getName] $link_distance]
attach $flop SCD $link_net
attach $begun_flop SCD $discard
attach $link SCD $begun

# Gated target strobe
record_line "gated target strobe"
set tap_target_valid [new_net tap_target_valid]
attach $valid_mux A0 $target_valid_here
attach $valid_mux S $discard
attach $valid_mux X $tap_target_valid
foreach term $tap_sinks {
  attach [$term getInst] [[$term getMTerm] getName] $tap_target_valid
}
# An inverter of target_valid that also feeds other units keeps them, and
# the nearest free spare inverter outside the island drives its tap loop loads
# from the gated strobe.
set split_count 0
foreach split $tap_splits {
  lassign $split shared loads
  lassign [location_of $shared] sx sy
  lassign [nearest_free_spare inv $sx $sy $island] spare nearest
  if { $spare == "NULL" } {
    error "no free spare inverter for [$shared getName]"
  }
  set split_net [new_net tap_target_valid_n$split_count]
  record_line [format "%s shared with other units: %s takes its %d tap loop loads, %.0f um away" \
    [$shared getName] [$spare getName] [llength $loads] $nearest]
  attach $spare A $tap_target_valid
  attach $spare Y $split_net
  foreach load $loads {
    attach [$load getInst] [[$load getMTerm] getName] $split_net
  }
  incr split_count
}
# Gated swap request
# The tap loop's swap request register does not set while the discard flop
# is set, so its next state passes an inverter and a NOR2 with the flag.
# That input has about 3.9 ns of setup slack in revision B, where the
# register's output runs into the FIR's clock gate with 0.15 ns (runs/metal-02).
record_line "gated swap request"
set swap_flop [flop_named u_tap_loop.swap_request*]
set swap_next [[$swap_flop findITerm D] getNet]
# The gate goes in the island nearest the swap request register, so that its
# input and output stay short. The path into that register has about 0.6 ns
# in revision B, and a detour through the logic island took 1.8 ns of it.
lassign [location_of $swap_flop] swap_x swap_y
lassign [nearest_free_spare nor2 $swap_x $swap_y $island] swap_nor nearest
set swap_island [expr { $swap_nor == "NULL" ? "" : [spare_island_of $swap_nor] }]
if { $swap_island == "" } {
  error "no island with a free NOR2 for the swap gate"
}
set swap_inverter NULL
foreach kind {inv_0 inv_1} {
  set inst [[ord::get_db_block] findInst [format "spare_%02d_%s" $swap_island $kind]]
  if { $swap_inverter == "NULL" && $inst != "NULL" && ![spare_in_use $inst] } {
    set swap_inverter $inst
  }
}
set swap_gate $swap_nor
if { $swap_inverter == "NULL" } {
  error "island $swap_island has no free inverter for the swap gate"
}
record_line [format "swap gate in island %d, %.0f um from the swap request register" $swap_island $nearest]
set discard_at_swap [deliver $discard discard_swap $swap_x $swap_y]
set swap_next_n [new_net swap_next_n]
set swap_next_gated [new_net swap_next_gated]
attach $swap_inverter A $swap_next
attach $swap_inverter Y $swap_next_n
attach $swap_gate A $swap_next_n
attach $swap_gate B $discard_at_swap
attach $swap_gate Y $swap_next_gated
attach $swap_flop D $swap_next_gated

# Nothing in the base layers moves
if { [cell_places] != $before_places } {
  error "the change moved, added or removed a cell"
}

# Incremental route of the changed nets
set changed [destroy_changed_wires $before_nets]
record_line "nets rerouted: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_metal_congestion.rpt
detailed_route {*}$route_args
# Antenna jumpers
# The change may add no diode, so a net over the antenna ratio gets jumpers
# to a higher layer in its guides and is routed again.
set first_antennas [check_antennas]
if { $first_antennas > 0 } {
  record_line "antenna nets after the first route: $first_antennas, repaired with jumpers"
  if { [catch { repair_antennas -jumper_only -iterations 3 } message] } {
    record_line "jumper repair failed: $message"
  } else {
    detailed_route {*}$route_args
  }
}
write_db $work/routed.odb
extract after $work/routed.odb
record_line [format "after: %s" [timing_figures]]
foreach pin [list "[$flop getName]/D" "[$flop getName]/SCD" "[$begun_flop getName]/D" "[$begun_flop getName]/SCD"] {
  record_line [format "%s setup %s ns, hold %s ns" $pin [worst_slack_of $pin max] [worst_slack_of $pin min]]
}

# Final checks
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.rpt]
set violations [drc_count $::env(REPORTS_DIR)/6_metal_drc.rpt]
record_line "antenna nets $antennas, router DRC violations $violations"
close $record
if { [cell_places] != $before_places } {
  error "routing moved a cell"
}
# Antenna nets that the jumpers leave are written down and the layout goes
# on to sign-off, whose antenna check judges the GDS. Router DRC violations
# stop the stage.
if { $violations > 0 } {
  error "the metal change is not clean: $violations DRC violations"
}
if { $antennas > 0 } {
  puts "Metal change: $antennas antenna nets left by the router's check, see 6_metal_antennas.rpt"
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
