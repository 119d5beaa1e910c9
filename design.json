{
  "top": "rumilly_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_2p_256x32.sv",
    "rtl/eq_sram_1p_256x64.sv",
    "rtl/eq_sram_1p_256x32.sv",
    "rtl/eq_sram_1p_256x48.sv",
    "rtl/eq_fir.sv",
    "rtl/eq_tap_loop.sv",
    "rtl/eq_capture.sv",
    "rtl/eq_butterfly.sv",
    "rtl/eq_fft.sv",
    "rtl/eq_accum.sv",
    "rtl/eq_solver.sv",
    "rtl/eq_sched.sv",
    "rtl/eq_apb_regs.sv",
    "rtl/rumilly_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rumilly_eq_tb",
    "files": ["tb/rumilly_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=fir", "+test=offset", "+test=windows", "+test=flat", "+test=enable",
                 "+test=corereset", "+test=apbreset", "+test=apbstart", "+test=registers", "+test=epochlen"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rumilly_eq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rumilly_eq_flow.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
