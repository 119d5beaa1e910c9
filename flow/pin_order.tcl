# Pin order of rumilly_eq, agreed with the matched filter, carrier recovery
# and the APB fabric. A bus is written msb first as name[msb:lsb].

# West edge, from north to south. The symbol bus to carrier recovery sits
# above the sample bus from the matched filter, both centred on mid-height.
set west_pins {
  sym_valid
  sym_i[11:0]
  sym_q[11:0]
  smp_valid
  smp_sym
  smp_known
  smp_ref[1:0]
  smp_i[9:0]
  smp_q[9:0]
}

# North edge, from west to east, above the FIR band
set north_pins {
  scan_mode
  scan_en
  scan_in[7:0]
  scan_out[7:0]
  rst_core_n
  clk_core
  pclk
  presetn
  psel
  penable
  pwrite
  paddr[11:0]
  pprot[2:0]
  pstrb[3:0]
  pwdata[31:0]
  prdata[31:0]
  pready
  pslverr
}
