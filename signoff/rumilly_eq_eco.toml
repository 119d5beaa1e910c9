include = ["signoff/rumilly_eq.limits.toml", "signoff/rumilly_eq_eco.frozen.toml"]
design = "eco/design.json"
# 65,000 cells and twelve SRAMs, flat: every tool gets three times its usual time.
patience = 3

# Revision B: the overflow ECO on revision A's routed database. The netlist for
# equivalence is the patched RTL's own synthesis (make eco-synth).
# The flow variant of revision A, base unless make passes another
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/rumilly_eq/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rumilly_eq/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rumilly_eq/eco/6_final.gds"

# Pins, their order, the outline, the clock tree and the placement stay as revision
# A routed them, and so do the TopMetal1 straps of the grid, the only wires on that
# layer. The exceptions, the ECO's new clock sinks and the cells that its patch
# removes, are in the included file that the ECO writes.
[frozen]
start = "build/flow/results/ihp-sg13g2/rumilly_eq/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]

# At most 400 cells added or moved by the ECO (specification, ECO)
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rumilly_eq_func.sdc", "constraints/rumilly_eq_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rumilly_eq_shift.sdc", "constraints/rumilly_eq_eco.sdc"]

# Port drivers and loads, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports and controls get a quarter of their clock's period outside the
# block, 10 ns in shift. Chains 0 to 6 run on clk_core and chain 7 on pclk.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "scan_mode"]
input_pct = [0, 25]
output_pct = [0, 25]

# Functional ports in shift mode keep their functional budgets.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_due", "u_apb_regs.copy_ack", "u_apb_regs.read_request"]
reason = "pclk handshake flags, each a level held for the whole four-phase handshake and synchronized into clk_core by eq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.copy_request", "u_apb_regs.read_ack", "u_core_reset_sync.stretch_done"]
reason = "clk_core handshake flags and the core's internal reset, each a level synchronized into pclk by eq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_enable", "u_apb_regs.held_step", "u_apb_regs.held_epoch_len", "u_apb_regs.held_lambda", "u_apb_regs.held_restart", "u_apb_regs.held_read_select"]
reason = "configuration copy and readback address, held on pclk and captured by clk_core on the synchronized copy acknowledge or read request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_clear"]
reason = "STATUS.OVERFLOW clear of a STATUS write, held on pclk with the readback address and captured by clk_core on the synchronized read request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_read_value"]
reason = "readback value, STATUS.OVERFLOW among its bits, held on clk_core and captured by pclk on the synchronized read acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through eq_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "in scan mode both reset synchronizers pass the reset pin straight to the registers, so the tester drives every reset and holds it inactive while shifting"

[[allow]]
what = "unread_input"
names = ["pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable field in bits 31:16, so those data bits and their strobes are not read (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["pprot*"]
reason = "APB4 protection type; the block treats every access alike, as the interface specification states"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, so scan_out is not compared, and functional comparisons hold scan_en and scan_mode low"
