# Hand-off parasitics: one OpenRCX extraction, written at each corner

read_db $::env(HANDOFF_DB)

# Via resistance
# The rules hold no via resistance, so OpenRCX takes it from the database,
# where the flow's set_layer_rc left the platform's estimates (2 ohm a cut
# for 20 in the technology LEF). The LEF's values are put back first.
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] \n] {
  set line [regsub {#.*$} $line {}]
  if { [regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { $layer != "" && [regexp {^\s*END\s+(\w+)} $line -> name] && $name == $layer } {
    set layer ""
  } elseif { $layer != "" && [regexp {^\s*TYPE\s+CUT\M} $line] } {
    set cut 1
  } elseif { $layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "$layer: $ohms ohm a cut"
  }
}
close $lef

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set nominal $::env(HANDOFF_DIR)/work/nominal.spef
write_spef $nominal
if { ![file exists $nominal] } {
  error "extraction wrote no parasitics, so $::env(HANDOFF_DB) is not routed"
}

# Corners
# The rules are the kit's nominal set. The slow and fast corners scale every
# capacitance by the spread of the kit's other rule sets, 1.12 and 0.88, in
# the SPEF's capacitance unit, as sign-off does.
set file [open $nominal]
set spef [read $file]
close $file
if { [string first "*D_NET" $spef] < 0 || [string first "*C_UNIT 1 PF" $spef] < 0 } {
  error "$nominal holds no routed net or no capacitance unit of 1 PF"
}
set unit [string first "*C_UNIT 1 PF" $spef]
foreach {corner scale} $::env(HANDOFF_SPEF_CORNERS) {
  set file [open $::env(HANDOFF_DIR)/work/$::env(DESIGN_NAME)_$corner.spef w]
  puts -nonewline $file [string replace $spef $unit [expr { $unit + 11 }] "*C_UNIT $scale PF"]
  close $file
}
foreach {corner scale} $::env(HANDOFF_SPEF_CORNERS) {
  set name $::env(DESIGN_NAME)_$corner.spef
  file rename -force $::env(HANDOFF_DIR)/work/$name $::env(HANDOFF_DIR)/$name
}
file delete $nominal
