include = "signoff/rumilly_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/rumilly_eq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rumilly_eq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rumilly_eq/base/6_final.gds"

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
sdc = ["constraints/rumilly_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rumilly_eq_shift.sdc"]
