# Deliberate fault for the clock report's parasitics: SPEF files of both
# corners estimated from the database, and a copy of the fast one without
# the clock tree's nets, as a SPEF written before the tree would be.
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ADDITIONAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(GOOD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Both corners
# estimate_parasitics adds the corner's name to each file.
file mkdir $::env(SPEF_DIR)
estimate_parasitics -placement -spef_file $::env(SPEF_DIR)/estimated.spef
foreach corner {slow fast} {
  if { ![file exists $::env(SPEF_DIR)/estimated_$corner.spef] } {
    error "no estimated_$corner.spef in $::env(SPEF_DIR)"
  }
}

# Fast corner without the tree
set input [open $::env(SPEF_DIR)/estimated_fast.spef]
set output [open $::env(SPEF_DIR)/fast_without_tree.spef w]
set skip 0
set dropped 0
while { [gets $input line] >= 0 } {
  if { [regexp {^\*D_NET clknet_} $line] } {
    set skip 1
    incr dropped
  }
  if { !$skip } {
    puts $output $line
  }
  if { $skip && $line == "*END" } {
    set skip 0
  }
}
close $input
close $output
if { $dropped == 0 } {
  error "no clock tree net in estimated_fast.spef"
}
puts "fast_without_tree.spef: $dropped clock tree nets left out"
