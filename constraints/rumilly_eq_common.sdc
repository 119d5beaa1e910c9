# Rumilly-EQ constraints common to both modes, after the mode's own clocks,
# periods (core_period, apb_period) and case analysis.

# Uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF, written in the library's unit (pF).
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# clk_core: sample bus from the matched filter
set_input_delay {*}$core_edge -max 2.9 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# clk_core: symbol bus to carrier recovery
set_output_delay {*}$core_edge -max 3.3 [get_ports sym_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports sym_*]

# pclk: APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 6 hold clk_core registers and chain 7 the pclk registers. The
# tester gets a quarter of the period on each side, 10 ns in shift. The ports
# keep the same budget in functional mode, where the chain ends are ordinary
# register paths.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set_input_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan controls
# Both modes hold them by case analysis. The budgets serve a flow that leaves
# them free so that shift paths get hold repair.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $scan_controls
set_input_delay {*}$core_edge -min 0.0 $scan_controls
set_input_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] -add_delay $scan_controls
set_input_delay {*}$apb_edge -min 0.0 -add_delay $scan_controls

# Asynchronous resets
# rst_core_n and presetn are asserted asynchronously and released through
# eq_reset_sync in their own domain, so they carry no input delay. Each is
# bounded to one period of its own clock, and hold is not checked because the
# release is synchronized again.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Bound and no hold, as for rst_core_n.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between pclk and clk_core
# Each crossing is a four-phase handshake through eq_sync, with its data held
# on the sending side and captured on the synchronized handshake edge. Every
# path is bounded to one clk_core period without clock latency, so held data
# always settle before a synchronized flag can capture them. The clocks are
# asynchronous, so hold is not checked on these paths.

# pclk to clk_core: handshake flags into their synchronizers
set config_due [get_cells {u_apb_regs.config_due*}]
set config_due_sync [get_cells {u_apb_regs.u_config_due_sync.stage_first*}]
# The due flag is a level, synchronized into clk_core by eq_sync.
set_max_delay $core_period -ignore_clock_latency -from $config_due -to $config_due_sync
set_false_path -hold -from $config_due -to $config_due_sync

set copy_ack [get_cells {u_apb_regs.copy_ack*}]
set copy_ack_sync [get_cells {u_apb_regs.u_copy_ack_sync.stage_first*}]
# The copy acknowledge is synchronized into clk_core by eq_sync.
set_max_delay $core_period -ignore_clock_latency -from $copy_ack -to $copy_ack_sync
set_false_path -hold -from $copy_ack -to $copy_ack_sync

set read_request [get_cells {u_apb_regs.read_request*}]
set read_request_sync [get_cells {u_apb_regs.u_read_request_sync.stage_first*}]
# The readback request is synchronized into clk_core by eq_sync.
set_max_delay $core_period -ignore_clock_latency -from $read_request -to $read_request_sync
set_false_path -hold -from $read_request -to $read_request_sync

# pclk to clk_core: held data
set config_held [get_cells {u_apb_regs.held_enable* u_apb_regs.held_step* u_apb_regs.held_epoch_len* u_apb_regs.held_lambda* u_apb_regs.held_restart*}]
set config_copy [get_cells {u_apb_regs.cfg_*}]
# The configuration copy is held on pclk while the core captures it on the
# synchronized copy acknowledge.
set_max_delay $core_period -ignore_clock_latency -from $config_held -to $config_copy
set_false_path -hold -from $config_held -to $config_copy

set select_held [get_cells {u_apb_regs.held_read_select*}]
set select_copy [get_cells {u_apb_regs.read_select*}]
# The readback address is held on pclk while the core captures it on the
# synchronized read request.
set_max_delay $core_period -ignore_clock_latency -from $select_held -to $select_copy
set_false_path -hold -from $select_held -to $select_copy

# clk_core to pclk: handshake flags into their synchronizers
set copy_request [get_cells {u_apb_regs.copy_request*}]
set copy_request_sync [get_cells {u_apb_regs.u_copy_request_sync.stage_first*}]
# The copy request is synchronized into pclk by eq_sync.
set_max_delay $core_period -ignore_clock_latency -from $copy_request -to $copy_request_sync
set_false_path -hold -from $copy_request -to $copy_request_sync

set read_ack [get_cells {u_apb_regs.read_ack*}]
set read_ack_sync [get_cells {u_apb_regs.u_read_ack_sync.stage_first*}]
# The readback acknowledge is synchronized into pclk by eq_sync.
set_max_delay $core_period -ignore_clock_latency -from $read_ack -to $read_ack_sync
set_false_path -hold -from $read_ack -to $read_ack_sync

set core_reset [get_cells {u_core_reset_sync.stretch_done*}]
set core_reset_sync [get_cells {u_apb_regs.u_core_reset_sync.stage_first*}]
# The core's internal reset is synchronized into pclk by eq_sync, so that APB
# reads of core-backed registers fail while the core is in reset.
set_max_delay $core_period -ignore_clock_latency -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync

# clk_core to pclk: held data
set readback_held [get_cells {u_apb_regs.held_read_value*}]
set readback_copy [get_cells {u_apb_regs.prdata*}]
# The readback value is held on clk_core while the APB side captures it on
# the synchronized read acknowledge.
set_max_delay $core_period -ignore_clock_latency -from $readback_held -to $readback_copy
set_false_path -hold -from $readback_held -to $readback_copy
