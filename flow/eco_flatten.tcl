# Flat copy of a synthesized netlist for the ECO's netlist comparison. The
# butterfly's adders are kept as modules through synthesis; the comparison
# and the database are flat.
yosys read_liberty -lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(FLATTEN_IN)
yosys hierarchy -top $::env(DESIGN_NAME)
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean
yosys write_verilog -noattr $::env(FLATTEN_OUT)
