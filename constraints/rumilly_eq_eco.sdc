# Rumilly-EQ revision B, read after the mode's own constraints

# pclk to clk_core: STATUS.OVERFLOW clear
# The clear of a STATUS write is held on pclk with the readback address and
# captured by clk_core on the synchronized read request, like that address.
set clear_period [get_property [get_clocks clk_core] period]
set clear_held [get_cells {u_apb_regs.held_clear*}]
set clear_copy [get_cells {u_apb_regs.read_clear*}]
set_max_delay $clear_period -ignore_clock_latency -from $clear_held -to $clear_copy
set_false_path -hold -from $clear_held -to $clear_copy
