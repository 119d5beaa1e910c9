# Deliberate fault for the ECO slot report: the clock leaf nearest the south
# ECO area takes flops from its neighbours until it drives eight sinks, in a
# copy of the database.
read_db $::env(GOOD_DB)
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
lassign [dict get [plan_regions] eco_south] x0 y0 x1 y1
set centre_x [dbu [expr { ($x0 + $x1) / 2 }]]
set centre_y [dbu [expr { ($y0 + $y1) / 2 }]]

# Leaf nets and their flop clock pins, nearest first
set leaves {}
foreach net [$block getNets] {
  set clock_pins {}
  set driver NULL
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      set driver [$term getInst]
    } elseif { [[$term getMTerm] getName] == "CLK" && [regexp {^sg13g2_s?df} [[[$term getInst] getMaster] getName]] } {
      lappend clock_pins $term
    }
  }
  if { $driver != "NULL" && [llength $clock_pins] > 0 } {
    lassign [$driver getLocation] x y
    lappend leaves [list [expr { abs($x - $centre_x) + abs($y - $centre_y) }] $net $clock_pins]
  }
}
set leaves [lsort -integer -index 0 $leaves]

set target [lindex $leaves 0 1]
set loads 0
foreach term [$target getITerms] {
  if { [$term getIoType] == "INPUT" } {
    incr loads
  }
}
set moved 0
foreach leaf [lrange $leaves 1 end] {
  foreach term [lindex $leaf 2] {
    if { $loads >= 8 } {
      break
    }
    $term disconnect
    $term connect $target
    incr loads
    incr moved
  }
}
puts "moved $moved flop clock pins onto [$target getName], now $loads sinks"
write_db $::env(BAD_DB)
