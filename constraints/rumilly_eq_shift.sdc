# Rumilly-EQ scan shift mode

set core_period 40.0
set apb_period 40.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Scan shift
# While shifting scan_en is high, so every scan flop takes its scan input and
# every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high passes the reset pins straight through both reset
# synchronizers, so the tester drives every register's reset.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rumilly_eq_common.sdc]
