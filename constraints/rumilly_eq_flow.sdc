# Rumilly-EQ constraints for placement, trees and routing

set core_period 7.27
set apb_period 20.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Scan controls free
# The functional periods cover shift, which runs at 40 ns. With scan_en and
# scan_mode left free, the chain paths from Q to SCD and the reset pin paths
# of scan mode are timed, so the flow repairs their hold too. Sign-off holds
# both by case analysis in each mode.

source [file join [file dirname [info script]] rumilly_eq_common.sdc]

# Scan controls by domain
# The common constraints give scan_en and scan_mode a budget against each
# clock. A control reaches each domain only on its own clock's edges, so the
# paths that would launch on one clock and be captured on the other are cut.
set scan_controls [get_ports {scan_en scan_mode}]
set_false_path -from [get_clocks pclk] -through $scan_controls -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through $scan_controls -to [get_clocks pclk]

# Scan controls at the shift period
# scan_en and scan_mode change only in test, where both clocks run at the
# shift period of 40 ns and the tester takes 10 ns of it. Their setup bound
# here is that of shift mode, so that the flow buffers their wide nets for the
# shift period and not for the functional one. Hold is still checked.
set_max_delay 30.0 -from $scan_controls
