// Four-state reset check of a rumilly_eq netlist: no output is unknown after reset.
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real APB_PERIOD_NS = 20.0;

  // Rising edges after each reset pin rises during which that side still holds
  // itself in reset (interface specification, Resets).
  localparam int APB_RELEASE_EDGES = 6;
  localparam int CORE_RELEASE_EDGES = 18;

  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [31:0] STEP_RESET = 32'd2;
  localparam logic [31:0] STATUS_RESET = 32'h1;

  localparam int CORE_CYCLES_AFTER = 600;
  localparam int APB_TIMEOUT = 100;

  // Clocks
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;

  // Inputs at idle, both resets asserted from the start
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_sym = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        smp_known = 1'b0;
  logic [1:0]  smp_ref = '0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire        sym_valid;
  wire [11:0] sym_i;
  wire [11:0] sym_q;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [7:0]  scan_out;

  rumilly_eq dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid (smp_valid),
    .smp_sym   (smp_sym),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_known (smp_known),
    .smp_ref   (smp_ref),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Unknown outputs
  // Every output is checked 1 ns after each rising edge of either clock, once
  // the outputs have settled behind the register delay of the cell models.
  int checks = 0;
  int failures = 0;
  int unknown_checks = 0;
  bit unknown_seen;
  bit reported [7];

  task automatic report(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %s at %0.3f ns", message, $realtime);
  endtask

  task automatic check_known(input int index, input string name, input logic [31:0] value, input int width);
    string bits;
    bit unknown;
    bits = "";
    unknown = 1'b0;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown = 1'b1;
    end
    if (unknown) begin
      unknown_seen = 1'b1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        report($sformatf("%s is unknown (%s)", name, bits));
      end
    end
  endtask

  task automatic check_outputs;
    checks++;
    unknown_seen = 1'b0;
    check_known(0, "sym_valid", 32'(sym_valid), 1);
    check_known(1, "sym_i", 32'(sym_i), 12);
    check_known(2, "sym_q", 32'(sym_q), 12);
    check_known(3, "prdata", prdata, 32);
    check_known(4, "pready", 32'(pready), 1);
    check_known(5, "pslverr", 32'(pslverr), 1);
    check_known(6, "scan_out", 32'(scan_out), 8);
    if (unknown_seen) unknown_checks++;
  endtask

  // The first check comes before any clock edge, so a register that lacks
  // its asynchronous reset is seen even where its next state is known.
  initial #1 check_outputs();
  always @(posedge clk_core) #1 check_outputs();
  always @(posedge pclk) #1 check_outputs();

  // APB read, finished when pready is seen at a rising edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #2;
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      if (wait_cycles == APB_TIMEOUT) begin
        report($sformatf("read of 0x%03h got no pready in %0d cycles", address, APB_TIMEOUT));
        break;
      end
    end
    data = prdata;
    error = pslverr;
    #2;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  logic [31:0] read_data;
  logic read_error;

  initial begin
    // Reset held for a few cycles of both clocks
    repeat (5) @(posedge pclk);

    // A read of STEP is already waiting when the APB reset ends.
    paddr = ADDR_STEP;
    psel = 1'b1;
    penable = 1'b1;

    // APB release half a cycle from the edges
    #(APB_PERIOD_NS / 2.0);
    presetn = 1'b1;
    for (int edge_count = 1; edge_count <= APB_RELEASE_EDGES + 1; edge_count++) begin
      @(posedge pclk);
      #1;
      if (edge_count <= APB_RELEASE_EDGES && pready !== 1'b0) begin
        report($sformatf("pready is %b after pclk edge %0d of the APB release", pready, edge_count));
      end
      if (edge_count == APB_RELEASE_EDGES + 1) begin
        if (pready !== 1'b1 || pslverr !== 1'b0 || prdata !== STEP_RESET) begin
          report($sformatf("waiting STEP read after edge %0d: pready %b pslverr %b prdata 0x%08h, expected 1 0 0x%08h",
                           edge_count, pready, pslverr, prdata, STEP_RESET));
        end
      end
    end
    @(posedge pclk);
    #2;
    psel = 1'b0;
    penable = 1'b0;

    // Core release a quarter cycle from the edges
    repeat (10) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    repeat (CORE_RELEASE_EDGES + 1) @(posedge clk_core);
    $display("core side out of reset at %0.3f ns", $realtime);

    // Idle read of STATUS once the core's release has crossed to pclk
    repeat (10) @(posedge pclk);
    apb_read(ADDR_STATUS, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== STATUS_RESET) begin
      report($sformatf("STATUS read gave pslverr %b prdata 0x%08h, expected 0 0x%08h",
                       read_error, read_data, STATUS_RESET));
    end else begin
      $display("STATUS read 0x%08h at %0.3f ns", read_data, $realtime);
    end

    // Hundreds of idle cycles
    repeat (CORE_CYCLES_AFTER) @(posedge clk_core);
    #2;
    if (failures == 0) begin
      $display("PASS reset: %0d output checks, every output known", checks);
    end else begin
      $display("FAIL reset: %0d failures, outputs unknown at %0d of %0d checks", failures, unknown_checks, checks);
    end
    $finish;
  end

endmodule
