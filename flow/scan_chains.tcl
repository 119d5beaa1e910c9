# Scan chains stitched by location
# The flops of each clock are ordered along horizontal bands, each band walked
# west to east and back in strips a few rows high, and cut into chains of
# equal length. A chain never ends on a synchronizer's first stage, since its
# Q then leaves the block unsynchronized. Each scan_out is the chain's last Q
# gated by scan_mode.

proc clock_root { net } {
  while { 1 } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
}

proc serpentine { flops strip } {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr { $y / $strip }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stitch_scan_chains { chain_clocks strip_um } {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

  # Flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" } {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { $root == "" } {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend by_clock $root $inst
  }

  # Chain ends
  # The RTL ties every scan_out low, so their ports share one tie net.
  set tie_net [[$block findBTerm {scan_out[0]}] getNet]
  $tie_net rename scan_out_tie
  for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
  }
  if { [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Chains
  set report {}
  set strip [dbu $strip_um]
  set counts [dict create]
  foreach clock [lsort -unique $chain_clocks] {
    dict set counts $clock [llength [lsearch -all $chain_clocks $clock]]
  }
  set next_chain [dict create]
  foreach clock [dict keys $counts] {
    set flops [dict get $by_clock $clock]
    set chains [dict get $counts $clock]
    set by_height {}
    foreach flop $flops {
      lappend by_height [list [lindex [$flop getLocation] 1] $flop]
    }
    set by_height [lsort -integer -index 0 $by_height]
    set size [expr { int(ceil(double([llength $flops]) / $chains)) }]
    set first_chain [lsearch $chain_clocks $clock]
    for { set band 0 } { $band < $chains } { incr band } {
      set chain [lsearch -start $first_chain -all $chain_clocks $clock]
      set chain [lindex $chain $band]
      set members {}
      foreach item [lrange $by_height [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]] {
        lappend members [lindex $item 1]
      }
      set members [serpentine $members $strip]
      for { set last [expr { [llength $members] - 1 }] } { $last > 0 } { incr last -1 } {
        if { ![regexp {stage_first} [[lindex $members $last] getName]] } {
          break
        }
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach flop $members {
        foreach pin {SCD SCE} {
          set term [$flop findITerm $pin]
          if { [$term getNet] != "NULL" } {
            $term disconnect
          }
        }
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $scan_enable
        set output [$flop findITerm Q]
        if { [$output getNet] == "NULL" } {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
        }
        set previous [$output getNet]
      }
      # Chain end gated by scan_mode
      # Most chains end on a datapath flop without reset, so scan_out would
      # be unknown after reset in functional use. The gate holds it low
      # while scan_mode is low.
      set last [lindex $members end]
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
      set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_mode
      [$gate findITerm X] connect $gated
      $gate setLocation {*}[$last getLocation]
      $gate setPlacementStatus PLACED
      [$block findBTerm "scan_out\[$chain\]"] connect $gated
      lappend report [format "chain %d clock %-8s flops %5d first %s last %s" $chain $clock \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  foreach clock [dict keys $by_clock] {
    if { ![dict exists $counts $clock] } {
      error "scan flops on clock $clock have no chain"
    }
  }
  set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $file [join $report \n]
  close $file
  puts [join $report \n]
}
