# Hand-off timing view of one mode at one corner
# Only this corner's libraries are loaded. With several corners in one
# session, every view gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/handoff_load.tcl
set corner $::env(CORNER)
foreach lib $handoff_libraries($corner) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_parasitics $corner
read_sdc $::env(HANDOFF_DIR)/work/views_$::env(MODE).sdc

set name $::env(DESIGN_NAME)_$::env(MODE)_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_DIR)/work/$name.lib
file rename -force $::env(HANDOFF_DIR)/work/$name.lib $::env(HANDOFF_DIR)/$name.lib
