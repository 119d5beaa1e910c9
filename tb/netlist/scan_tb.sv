// Scan shift check of a rumilly_eq netlist: a pseudo-random sequence through every chain.
`timescale 1ns / 1ps

module scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  // Clocks at the shift rate, in phase
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  // Shift mode with both resets inactive
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         sym_valid;
  wire  [11:0] sym_i;
  wire  [11:0] sym_q;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  rumilly_eq dut (
    .clk_core  (clk_core),
    .rst_core_n(1'b1),
    .smp_valid (1'b0),
    .smp_sym   (1'b0),
    .smp_i     (10'd0),
    .smp_q     (10'd0),
    .smp_known (1'b0),
    .smp_ref   (2'd0),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .pclk      (pclk),
    .presetn   (1'b1),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .pprot     (3'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths and inversions from the netlist trace
  int length [CHAINS];
  int invert [CHAINS];
  int cycles;

  // Sequence applied to each chain, bit n before rising edge n
  logic [MAX_CYCLES:1] applied [CHAINS];
  logic [30:0] lfsr [CHAINS];

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  string first_error [CHAINS];

  function automatic logic next_bit(input int chain);
    logic feedback;
    feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  task automatic drive(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain][cycle] = next_bit(chain);
      scan_in[chain] = applied[chain][cycle];
    end
  endtask

  // After rising edge n the last element of a chain of length L holds bit n - L + 1.
  task automatic check(input int cycle);
    logic expected;
    logic observed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        expected = applied[chain][cycle - length[chain] + 1] ^ (invert[chain] != 0);
        observed = scan_out[chain];
        compared[chain]++;
        if (observed !== 1'b0 && observed !== 1'b1) begin
          unknowns[chain]++;
        end else if (observed !== expected) begin
          mismatches[chain]++;
        end
        if (observed !== expected && first_error[chain] == "") begin
          first_error[chain] = $sformatf("scan_out[%0d] is %b after edge %0d (%0.1f ns), expected %b",
                                         chain, observed, cycle, $realtime, expected);
        end
      end
    end
  endtask

  int failed_chains = 0;
  int argument_length;
  int argument_invert;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), argument_invert)) begin
        $display("FAIL no +length%0d or +invert%0d given", chain, chain);
        $finish;
      end
      length[chain] = argument_length;
      invert[chain] = argument_invert;
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0F0F0F1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = "";
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end

    // Drive on the falling edge, sample just before the next rising edge
    drive(1);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk_core);
      #(PERIOD_NS / 2.0);
      if (cycle < cycles) drive(cycle + 1);
      #(PERIOD_NS / 2.0 - 2.0);
      check(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d length %0d: PASS, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d length %0d: FAIL, %0d of %0d bits wrong and %0d unknown, first: %s",
                 chain, length[chain], mismatches[chain], compared[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("PASS scan: every chain shifts its length");
    end else begin
      $display("FAIL scan: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
