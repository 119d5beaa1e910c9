# Written by flow/eco.tcl (write_frozen_exceptions) as
# build/flow/reports/ihp-sg13g2/rumilly_eq/eco/frozen_exceptions.toml and copied
# here from the run of record. make signoff-B stops when the two differ.
[frozen]
reason = "The 6 flops that the ECO adds join existing clock leaves as new sinks, and the 120 cells that it removes are the logic that the patch replaces."
except = [
  "u_accum.clear_delayed$_DFF_PN0_",
  "u_accum.overflow$_DFFE_PN0P_",
  "u_accum.p_saturated$_DFF_PN0_",
  "u_accum.x_saturated$_DFF_PN0_",
  "u_apb_regs.held_clear$_DFFE_PP_",
  "u_apb_regs.read_clear$_DFFE_PN0P_",
  "_139406_",
  "_139420_",
  "_139422_",
  "_139430_",
  "_177822_",
  "_177823_",
  "_177829_",
  "_177831_",
  "_177838_",
  "_177840_",
  "_177843_",
  "_177847_",
  "_177849_",
  "_177852_",
  "_177856_",
  "_177858_",
  "_177861_",
  "_177864_",
  "_177866_",
  "_177869_",
  "_177872_",
  "_177874_",
  "_177877_",
  "_177882_",
  "_177884_",
  "_177887_",
  "_177891_",
  "_177893_",
  "_177896_",
  "_177899_",
  "_177901_",
  "_177904_",
  "_177907_",
  "_177909_",
  "_177912_",
  "_177915_",
  "_177917_",
  "_177920_",
  "_177923_",
  "_177925_",
  "_177928_",
  "_177931_",
  "_177933_",
  "_177936_",
  "_177938_",
  "_177940_",
  "_177943_",
  "_177945_",
  "_177947_",
  "_177950_",
  "_177953_",
  "_177955_",
  "_177977_",
  "_177978_",
  "_177986_",
  "_177987_",
  "_177996_",
  "_177997_",
  "_178004_",
  "_178005_",
  "_178012_",
  "_178013_",
  "_178022_",
  "_178023_",
  "_178025_",
  "_178027_",
  "_178028_",
  "_178032_",
  "_178041_",
  "_178042_",
  "_178050_",
  "_178051_",
  "_178060_",
  "_178061_",
  "_178069_",
  "_178070_",
  "_178078_",
  "_178079_",
  "_178087_",
  "_178088_",
  "_178095_",
  "_178096_",
  "_178098_",
  "_178101_",
  "_178102_",
  "_178105_",
  "_178108_",
  "_178109_",
  "_178112_",
  "_179652_",
  "_179655_",
  "_179658_",
  "_179659_",
  "_179661_",
  "_179663_",
  "_197377_",
  "_197379_",
  "_197381_",
  "_197383_",
  "_197385_",
  "_197387_",
  "_197391_",
  "_197393_",
  "hold18146",
  "hold18159",
  "hold18160",
  "hold18161",
  "hold18194",
  "hold18216",
  "hold18658",
  "place12441",
  "place12442",
  "place12443",
  "place12444",
  "place12481",
  "place12482",
  "place12483",
  "place12484",
  "place14881",
  "place14882",
]
