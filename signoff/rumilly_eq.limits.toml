kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

# Scan shift, both clocks at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Sample and reference bus from the matched filter
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# Symbol bus to carrier recovery
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# APB4
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Throughput and FIR latency, from the bench's workload run
[[goal]]
figure = "bench_msym_per_s"
min = 68.75

[[goal]]
figure = "bench_fir_latency_cycles"
max = 10

# Outline fixed at RTL freeze: die 2,295.36 x 1,546.02 um, never grown
[[goal]]
figure = "die_area_um2"
max = 3548673
