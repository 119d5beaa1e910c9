# Rumilly-EQ functional mode

set core_period 7.27
set apb_period 20.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Scan off
# In functional use scan_en is low, so every scan flop takes its D input and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# With scan_mode low the registers get the synchronized resets, not the reset pins.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rumilly_eq_common.sdc]
