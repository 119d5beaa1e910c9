// Unit testbench of revision B's saturation and STATUS.OVERFLOW: eq_accum and eq_apb_regs alone.
// The limits that the top level cannot reach, both banks, a set meeting a clear, each reset.
module eq_overflow_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [31:0] OVERFLOW = 32'h100;
  localparam longint SIGNED_MAX = 64'sd2147483647;
  localparam longint SIGNED_MIN = -64'sd2147483648;
  localparam longint UNSIGNED_MAX = 64'sd4294967295;
  localparam int APB_TIMEOUT = 200;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  initial forever #3.635 clk = ~clk;
  initial forever #10 pclk = ~pclk;

  // Accumulator ports
  logic        accumulate_valid = 1'b0;
  logic        accumulate_power = 1'b0;
  logic [7:0]  accumulate_bin = '0;
  logic [31:0] accumulate_re = '0;
  logic [31:0] accumulate_im = '0;
  logic        first_window = 1'b1;
  logic        bank = 1'b0;
  logic        read_valid = 1'b0;
  logic [7:0]  read_bin = '0;
  logic        read_data_valid;
  logic [31:0] read_c_re;
  logic [31:0] read_c_im;
  logic [31:0] read_p;
  logic        idle;
  logic        overflow_clear;
  logic        overflow;
  logic        x0_enable;
  logic        x0_write;
  logic [7:0]  x0_address;
  logic [63:0] x0_write_data;
  logic [63:0] x0_read_data;
  logic        x1_enable;
  logic        x1_write;
  logic [7:0]  x1_address;
  logic [63:0] x1_write_data;
  logic [63:0] x1_read_data;
  logic        p0_enable;
  logic        p0_write;
  logic [7:0]  p0_address;
  logic [31:0] p0_write_data;
  logic [31:0] p0_read_data;
  logic        p1_enable;
  logic        p1_write;
  logic [7:0]  p1_address;
  logic [31:0] p1_write_data;
  logic [31:0] p1_read_data;

  // APB ports
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  eq_accum u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .accumulate_valid(accumulate_valid),
    .accumulate_power(accumulate_power),
    .accumulate_bin  (accumulate_bin),
    .accumulate_re   (accumulate_re),
    .accumulate_im   (accumulate_im),
    .first_window    (first_window),
    .bank            (bank),
    .read_valid      (read_valid),
    .read_bin        (read_bin),
    .read_data_valid (read_data_valid),
    .read_c_re       (read_c_re),
    .read_c_im       (read_c_im),
    .read_p          (read_p),
    .idle            (idle),
    .overflow_clear  (overflow_clear),
    .overflow        (overflow),
    .x0_enable       (x0_enable),
    .x0_write        (x0_write),
    .x0_address      (x0_address),
    .x0_write_data   (x0_write_data),
    .x0_read_data    (x0_read_data),
    .x1_enable       (x1_enable),
    .x1_write        (x1_write),
    .x1_address      (x1_address),
    .x1_write_data   (x1_write_data),
    .x1_read_data    (x1_read_data),
    .p0_enable       (p0_enable),
    .p0_write        (p0_write),
    .p0_address      (p0_address),
    .p0_write_data   (p0_write_data),
    .p0_read_data    (p0_read_data),
    .p1_enable       (p1_enable),
    .p1_write        (p1_write),
    .p1_address      (p1_address),
    .p1_write_data   (p1_write_data),
    .p1_read_data    (p1_read_data)
  );

  eq_apb_regs #(
    .NUM_TAPS(12)
  ) u_regs (
    .pclk                 (pclk),
    .preset_n             (preset_n),
    .paddr                (paddr),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .pwdata               (pwdata),
    .pstrb                (pstrb),
    .pprot                (3'b000),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_enable           (),
    .cfg_step             (),
    .cfg_epoch_len        (),
    .cfg_lambda           (),
    .cfg_restart          (),
    .status_halted        (1'b1),
    .status_solver_busy   (1'b0),
    .status_window_pending(1'b0),
    .status_overflow      (overflow),
    .overflow_clear       (overflow_clear),
    .windows_arrived      (16'd0),
    .windows_accepted     (16'd0),
    .windows_dropped      (16'd0),
    .epochs_extended      (16'd0),
    .tap_updates          (16'd0),
    .tap_index            (),
    .tap_i                (16'd0),
    .tap_q                (16'd0)
  );

  // Single-port memories: read data after the clock edge, held until the next read
  logic [63:0] x_memory [2][256];
  logic [31:0] p_memory [2][256];

  always_ff @(posedge clk) begin
    if (x0_enable && x0_write) x_memory[0][x0_address] <= x0_write_data;
    if (x0_enable && !x0_write) x0_read_data <= x_memory[0][x0_address];
    if (x1_enable && x1_write) x_memory[1][x1_address] <= x1_write_data;
    if (x1_enable && !x1_write) x1_read_data <= x_memory[1][x1_address];
    if (p0_enable && p0_write) p_memory[0][p0_address] <= p0_write_data;
    if (p0_enable && !p0_write) p0_read_data <= p_memory[0][p0_address];
    if (p1_enable && p1_write) p_memory[1][p1_address] <= p1_write_data;
    if (p1_enable && !p1_write) p1_read_data <= p_memory[1][p1_address];
  end

  // Verdict
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Saturating writes and clears, counted in clk cycles for the meeting case
  longint clk_cycle = 0;
  longint last_saturation = -1;
  longint last_clear = -1;

  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n && (u_accum.x_saturates || u_accum.p_saturates)) last_saturation = clk_cycle;
    if (rst_n && overflow_clear) last_clear = clk_cycle;
  end

  // Accumulator stimulus, driven at the falling edge
  task automatic accumulate(bit power, int bin, longint value_re, longint value_im);
    @(negedge clk);
    accumulate_valid = 1'b1;
    accumulate_power = power;
    accumulate_bin = 8'(bin);
    accumulate_re = 32'(value_re);
    accumulate_im = 32'(value_im);
    @(negedge clk);
    accumulate_valid = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // Reads a bin of a closed bank on the solver port, which answers from the bank not accumulating.
  task automatic read_sums(input bit which, input int bin, output longint cross_re, output longint cross_im,
                           output longint power);
    bit accumulating;
    accumulating = bank;
    @(negedge clk);
    bank = !which;
    read_valid = 1'b1;
    read_bin = 8'(bin);
    @(negedge clk);
    read_valid = 1'b0;
    @(negedge clk);
    check(read_data_valid, "read_data_valid low two cycles after read_valid");
    cross_re = longint'($signed(read_c_re));
    cross_im = longint'($signed(read_c_im));
    power = longint'(read_p);
    bank = accumulating;
  endtask

  task automatic expect_sums(bit which, int bin, longint cross_re, longint cross_im, longint power, string what);
    longint got_re;
    longint got_im;
    longint got_power;
    read_sums(which, bin, got_re, got_im, got_power);
    check(got_re == cross_re && got_im == cross_im && got_power == power,
          $sformatf("%s: bank %0d bin %0d holds (%0d, %0d) and %0d, expected (%0d, %0d) and %0d", what, which, bin,
                    got_re, got_im, got_power, cross_re, cross_im, power));
  endtask

  // APB requester, driving at the falling edge of pclk
  task automatic apb_transfer(input bit write, input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = ADDR_STATUS;
    pwdata = data;
    pstrb = write ? strobe : 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("STATUS %s never completed", write ? "write" : "read"));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_flag(input string what, output bit flag);
    logic [31:0] data;
    bit error;
    apb_transfer(1'b0, 32'h0, 4'h0, data, error);
    check(!error, $sformatf("%s: STATUS read ended with PSLVERR", what));
    check((data & ~(OVERFLOW | 32'h1)) == 0, $sformatf("%s: STATUS reads 0x%08h", what, data));
    flag = data[8];
  endtask

  task automatic expect_flag(bit expected, string what);
    bit flag;
    read_flag(what, flag);
    check(flag == expected, $sformatf("%s: STATUS.OVERFLOW is %0b, expected %0b", what, flag, expected));
  endtask

  task automatic clear_flag(string what);
    logic [31:0] data;
    bit error;
    apb_transfer(1'b1, OVERFLOW, 4'b0010, data, error);
    check(!error, $sformatf("%s: clearing write ended with PSLVERR", what));
  endtask

  // The first window of an epoch writes a bin's three sums.
  task automatic start_bin(int bin, longint cross_re, longint cross_im, longint power);
    first_window = 1'b1;
    accumulate(1'b0, bin, cross_re, cross_im);
    accumulate(1'b1, bin, power, 0);
    first_window = 1'b0;
  endtask

  // One saturating case in one bank: the first window writes the start, the next adds the
  // step, and the sum must stand at the limit with the flag set.
  task automatic saturate_case(bit which, int bin, bit power, longint start, longint step, longint limit, string what);
    clear_flag({what, " before"});
    expect_flag(1'b0, {what, " before"});
    bank = which;
    if (power) start_bin(bin, 0, 0, start);
    else start_bin(bin, start, start, 0);
    accumulate(power, bin, step, power ? 0 : step);
    if (power) expect_sums(which, bin, 0, 0, limit, what);
    else expect_sums(which, bin, limit, limit, 0, what);
    expect_flag(1'b1, what);
  endtask

  // Sums that reach a limit exactly, or come back from it, do not saturate.
  task automatic exact_case(bit which, string what);
    bank = which;
    clear_flag({what, " before"});
    start_bin(10, SIGNED_MAX - 10, SIGNED_MIN + 10, UNSIGNED_MAX - 10);
    accumulate(1'b0, 10, 10, -10);
    accumulate(1'b1, 10, 10, 0);
    expect_sums(which, 10, SIGNED_MAX, SIGNED_MIN, UNSIGNED_MAX, {what, ": limits reached exactly"});
    expect_flag(1'b0, {what, ": limits reached exactly"});
    accumulate(1'b0, 10, 1, -1);
    accumulate(1'b1, 10, 1, 0);
    expect_sums(which, 10, SIGNED_MAX, SIGNED_MIN, UNSIGNED_MAX, {what, ": one past each limit"});
    expect_flag(1'b1, {what, ": one past each limit"});
    accumulate(1'b0, 10, -1000, 1000);
    accumulate(1'b1, 10, 0, 0);
    expect_sums(which, 10, SIGNED_MAX - 1000, SIGNED_MIN + 1000, UNSIGNED_MAX, {what, ": back from the limits"});
  endtask

  // A clear and a saturating write close together. The write is placed a few cycles either
  // side of the clear, and the flag afterwards must be high exactly when the write came in the
  // clear's cycle or later.
  task automatic meet_case(int offset, ref bit same_cycle_seen);
    logic [31:0] data;
    bit error;
    bit flag;
    bank = 1'b0;
    first_window = 1'b1;
    accumulate(1'b1, 20, UNSIGNED_MAX - 5, 0);
    first_window = 1'b0;
    accumulate(1'b1, 20, 100, 0);
    expect_flag(1'b1, "meeting case set");
    last_saturation = -1;
    last_clear = -1;
    fork
      apb_transfer(1'b1, OVERFLOW, 4'b0010, data, error);
      begin
        // The clear reaches the core about ten clk cycles after the transfer starts, and a
        // saturating write follows its value by three.
        @(posedge clk iff psel);
        if (offset > 0) repeat (offset) @(posedge clk);
        @(negedge clk);
        accumulate_valid = 1'b1;
        accumulate_power = 1'b1;
        accumulate_bin = 8'd20;
        accumulate_re = 32'd1;
        @(negedge clk);
        accumulate_valid = 1'b0;
      end
    join
    check(!error, "meeting case: clearing write ended with PSLVERR");
    repeat (8) @(negedge clk);
    read_flag("meeting case", flag);
    check(last_saturation >= 0 && last_clear >= 0, "meeting case: no saturation or no clear seen");
    $display("meeting case %0d: saturating write %0d cycles after the clear, STATUS.OVERFLOW %0b", offset, last_saturation - last_clear, flag);
    if (last_saturation == last_clear) same_cycle_seen = 1'b1;
    check(flag == (last_saturation >= last_clear),
          $sformatf("saturation in cycle %0d, clear in cycle %0d: STATUS.OVERFLOW is %0b", last_saturation, last_clear, flag));
  endtask

  initial begin
    bit same_cycle_seen;
    logic [31:0] data;
    bit error;
    bit flag;
    fork
      begin
        #2.0e6;
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    preset_n = 1'b1;
    repeat (4) @(negedge pclk);
    expect_flag(1'b0, "after reset");

    // Each limit in each bank
    for (int which = 0; which < 2; which++) begin
      saturate_case(which, 1, 1'b0, SIGNED_MAX - 100, 200, SIGNED_MAX, $sformatf("bank %0d, cross-spectrum most positive", which));
      saturate_case(which, 2, 1'b0, SIGNED_MIN + 100, -200, SIGNED_MIN, $sformatf("bank %0d, cross-spectrum most negative", which));
      saturate_case(which, 3, 1'b1, UNSIGNED_MAX - 100, 200, UNSIGNED_MAX, $sformatf("bank %0d, power", which));
      saturate_case(which, 4, 1'b1, 32'h8000_0000, 32'h8000_0000, UNSIGNED_MAX, $sformatf("bank %0d, power from half scale", which));
      exact_case(which, $sformatf("bank %0d", which));
    end

    // The real and imaginary parts saturate and set the flag each on its own.
    clear_flag("real part alone");
    bank = 1'b1;
    start_bin(5, SIGNED_MAX, 0, 0);
    accumulate(1'b0, 5, 1, 0);
    expect_sums(1'b1, 5, SIGNED_MAX, 0, 0, "real part alone");
    expect_flag(1'b1, "real part alone");
    clear_flag("imaginary part alone");
    start_bin(6, 0, SIGNED_MIN, 0);
    accumulate(1'b0, 6, 0, -1);
    expect_sums(1'b1, 6, 0, SIGNED_MIN, 0, "imaginary part alone");
    expect_flag(1'b1, "imaginary part alone");

    // Writes that leave the flag set
    apb_transfer(1'b1, ~OVERFLOW, 4'b1111, data, error);
    check(!error, "write with bit 8 low ended with PSLVERR");
    expect_flag(1'b1, "after a write with bit 8 low");
    apb_transfer(1'b1, OVERFLOW, 4'b1101, data, error);
    check(!error, "write without byte 1 ended with PSLVERR");
    expect_flag(1'b1, "after a write without byte 1");
    clear_flag("clear");
    expect_flag(1'b0, "after the clear");

    // A clear meeting a saturating write
    same_cycle_seen = 1'b0;
    for (int offset = 0; offset < 12; offset++) meet_case(offset, same_cycle_seen);
    check(same_cycle_seen, "no saturating write fell in the cycle of a clear");

    // presetn alone keeps the flag, and an access in the first pclk cycle after it completes.
    clear_flag("presetn case");
    first_window = 1'b1;
    accumulate(1'b0, 7, SIGNED_MAX, SIGNED_MAX);
    first_window = 1'b0;
    accumulate(1'b0, 7, 1, 1);
    expect_flag(1'b1, "before presetn");
    @(negedge pclk);
    preset_n = 1'b0;
    repeat (4) @(negedge pclk);
    check(!pready, "pready high while presetn is low");
    preset_n = 1'b1;
    read_flag("first access after presetn", flag);
    check(flag, "STATUS.OVERFLOW lost by presetn alone");

    // rst_core_n alone clears it. During the reset a STATUS access ends with PSLVERR, and the
    // first one after it ends with PSLVERR or the cleared flag.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    apb_transfer(1'b1, OVERFLOW, 4'b0010, data, error);
    check(error, "STATUS write during the core reset ended without PSLVERR");
    apb_transfer(1'b0, 32'h0, 4'h0, data, error);
    check(error, "STATUS read during the core reset ended without PSLVERR");
    @(negedge pclk);
    rst_n = 1'b1;
    apb_transfer(1'b0, 32'h0, 4'h0, data, error);
    if (!error) check(data[8] == 1'b0, "first STATUS read after the core reset returned OVERFLOW high");
    repeat (6) @(negedge pclk);
    expect_flag(1'b0, "after the core reset alone");

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
