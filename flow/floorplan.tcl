# Floorplan: outline, tracks, macros, pins, keep-outs and scan flops.

set input_db 1_synth.odb
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# Netlist clean-up
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}
eliminate_dead_logic

# Scan flops
# Scan replacement crashes on this kit once the power grid exists, so it
# runs here. Chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Outline
# The die and core are the plan's fixed outline. Synthesis settings, repair
# and the ECO change the cells, never the outline, so the floorplan only
# checks that they fit.
set core_x0 $plan(margin_x)
set core_y0 $plan(margin_y)
set core_x1 [expr { $core_x0 + $plan(core_width) }]
set core_y1 [expr { $core_y0 + $plan(core_height) }]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $plan(die_width) $plan(die_height)] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set die [$block getDieArea]
set core [$block getCoreArea]
if { [$die dx] != [dbu $plan(die_width)] || [$die dy] != [dbu $plan(die_height)]
     || [$core dx] != [dbu $plan(core_width)] || [$core dy] != [dbu $plan(core_height)] } {
  error "the outline is not the plan's: die [microns [$die dx]] x [microns [$die dy]], core [microns [$core dx]] x [microns [$core dy]]"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { ($cell_area + $macro_area) / ($plan(core_width) * $plan(core_height)) }]
puts [format "Outline: cells %.0f um2, macros %.0f um2, %.1f%% of the core" \
  $cell_area $macro_area [expr { 100 * $utilization }]]
if { $utilization > $plan(max_utilization) } {
  error [format "cells and macros fill %.1f%% of the fixed core, more than %.0f%%" \
    [expr { 100 * $utilization }] [expr { 100 * $plan(max_utilization) }]]
}

# Tracks
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get
# the cells' pitches in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Macros
source $::env(FLOW_DIR)/macros.tcl

# Pins
source $::env(FLOW_DIR)/pins.tcl

# Keep-outs
set regions [plan_regions]
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  lassign [dict get $regions macro,$west] x0 y0 x1 y1
  create_blockage -region [list [expr { $x0 - $plan(fir_halo) }] $y0 $x0 $y1]
  create_blockage -region [list $x1 $y0 [expr { $x1 + $plan(spine_halo) }] $y1]
  lassign [dict get $regions macro,$east] x0 y0 x1 y1
  create_blockage -region [list [expr { $x0 - $plan(spine_halo) }] $y0 $x0 $y1]
}
create_blockage -region [dict get $regions gap,R2_R3]
create_blockage -region [dict get $regions gap,R4_R5]

# Pin-edge strips and ECO areas
# These are partial blockages: the placer fills them only to the density
# given, which leaves room for hold cells, ties and the ECO's gates.
foreach row $plan(rows) {
  lassign $row name west west_master east east_master side
  foreach inst_name [list $west $east] {
    create_blockage -region [dict get $regions strip,$inst_name] -max_density $plan(strip_density)
  }
}
create_blockage -region [dict get $regions eco_north] -max_density $plan(eco_density)
create_blockage -region [dict get $regions eco_south] -max_density $plan(eco_density)

# Macro legality
set problems [macro_problems]
if { [llength $problems] > 0 } {
  error "illegal macros:\n[join $problems \n]"
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
