  //---------------------------------------------------------------------------------------------
  // Revision B: saturating accumulation and STATUS.OVERFLOW
  //---------------------------------------------------------------------------------------------

  localparam logic [31:0] OVERFLOW = 32'h100;
  localparam logic [31:0] STATUS_FIELDS = HALTED | SOLVER_BUSY | WINDOW_PENDING | OVERFLOW;
  localparam int LONG_EPOCH = 1024;
  localparam int FULL_SCALE_SPACING = 2600;

  // Bin 0 products of one window whose 256 samples are all -512 - 512j and whose 128 symbols
  // are all known as 1 + j, from the reference model. The other bins get none, apart from
  // power in bin 128, where the solver does not divide. 1024 such windows take the real part
  // of the cross-spectrum sum to 2,148,270,080, past the signed 32-bit limit, in the last one.
  localparam longint BIN0_CROSS_RE = 2097920;
  localparam longint BIN0_CROSS_IM = 768;
  localparam longint BIN0_POWER = 524672;
  localparam longint CROSS_MAX = 64'sd2147483647;

  bit full_scale = 1'b0;

  // Full-scale samples over the silent runs' stream, driven just after drive_sample. The
  // bench's own FIR does not judge symbol values during this stream.
  always @(negedge clk_core) begin
    #0.01;
    if (full_scale) begin
      smp_i = 10'h200;
      smp_q = 10'h200;
    end
  end

  task automatic read_overflow(input string what, output bit overflow_bit, output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if ((status & ~STATUS_FIELDS) != 0) fail($sformatf("%s: STATUS 0x%08h has reserved bits set", what, status));
    overflow_bit = status[8];
  endtask

  task automatic expect_overflow(bit expected, string what);
    bit overflow_bit;
    logic [31:0] status;
    read_overflow(what, overflow_bit, status);
    check(overflow_bit == expected, $sformatf("%s: STATUS.OVERFLOW is %0b, expected %0b (STATUS 0x%08h)", what,
                                              overflow_bit, expected, status));
  endtask

  // A write to STATUS is core-backed, so it may take wait states.
  task automatic write_status(logic [31:0] data, logic [3:0] strobe, string what);
    logic [31:0] ignored;
    bit error;
    int waits;
    apb_transfer(1'b1, ADDR_STATUS, data, strobe, 1'b0, ignored, error, waits);
    check(!error, $sformatf("%s: write of 0x%08h to STATUS with strobes %04b ended with PSLVERR", what, data, strobe));
  endtask

  // Taps after one epoch whose bin 0 holds the given sums and whose other bins take
  // 1/(1 + lambda), with STEP 0 so that the taps are the solver's targets
  function automatic void expect_bin0_epoch(longint cross_re, longint cross_im, longint power, int lambda);
    real response_re;
    real response_im;
    real denominator;
    real inverse_re;
    real inverse_im;
    real flat;
    real tap;
    response_re = real'(cross_re) / real'(power);
    response_im = real'(cross_im) / real'(power);
    denominator = response_re * response_re + response_im * response_im + real'(lambda) / 65536.0;
    inverse_re = response_re / denominator;
    inverse_im = response_im / denominator;
    flat = 1.0 / (1.0 + real'(lambda) / 65536.0);
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap = ((k == CENTRE ? 256.0 * flat : 0.0) + inverse_re - flat) / 256.0 * real'(UNIT_TAP);
      expect_i[k] = int'(tap);
      expect_q[k] = int'(inverse_im / 256.0 * real'(UNIT_TAP));
    end
  endfunction

  task automatic test_overflow();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit overflow_bit;
    bit overflow_seen;
    int waits;
    int accepted;
    int updates;
    int expect_wrapped_centre;
    longint cross_sum;
    real deadline;
    power_on();

    // Reset value, and writes that find it clear
    expect_overflow(1'b0, "after power-on");
    write_status(OVERFLOW, 4'b0010, "clear with the flag clear");
    write_status(32'hFFFF_FFFF, 4'b1111, "all ones");
    expect_overflow(1'b0, "after writes to STATUS with the flag clear");

    // rst_core_n alone: a write to STATUS during the reset ends with PSLVERR, and a read in
    // the first pclk cycle after the reset ends with PSLVERR or the cleared flag.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    monitor_blank = 1'b1;
    wait_pclk(5);
    expect_error(1'b1, ADDR_STATUS, OVERFLOW, "STATUS write during the core reset");
    @(negedge pclk);
    rst_core_n = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_STATUS;
    pstrb = 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    apb_complete("STATUS read in the first pclk cycle after the core reset", APB_TIMEOUT, data, error, waits);
    if (!error) check((data & OVERFLOW) == 0, $sformatf("STATUS read 0x%08h at the core reset's end", data));
    wait_core_readable(5000.0);
    monitor_blank = 1'b0;
    expect_overflow(1'b0, "after the core reset");

    // One epoch of LONG_EPOCH full-scale windows. Only its last window saturates the real
    // part of bin 0's cross-spectrum, and the flag rises with that window's write.
    // The stream starts once the core runs, so that the epoch's first window opens at the
    // start of a run and holds known symbols only.
    configure(0, LONG_EPOCH, DEFAULT_LAMBDA, 1'b1);
    deadline = $realtime + 20000.0;
    forever begin
      read_overflow("while ENABLE reaches the core", overflow_bit, status);
      if ((status & HALTED) == 0) break;
      if ($realtime > deadline) begin
        fail("HALTED still high after ENABLE was set");
        break;
      end
    end
    full_scale = 1'b1;
    stream_runs(FULL_SCALE_SPACING, 128, 1'b1);
    deadline = $realtime + real'(LONG_EPOCH + 40) * 2800.0 * core_period_ns;
    forever begin
      read_counter(ADDR_ACCEPTED, accepted);
      expect_overflow(1'b0, $sformatf("after %0d windows of the long epoch", accepted));
      if (accepted >= LONG_EPOCH - 8) break;
      if ($realtime > deadline) begin
        fail($sformatf("only %0d windows accepted in the long epoch", accepted));
        break;
      end
      // At most one window is accepted a run, so the wait ends before LONG_EPOCH - 8.
      wait_core(accepted < LONG_EPOCH - 40 ? 40000 : (LONG_EPOCH - 8 - accepted) * FULL_SCALE_SPACING / 2);
    end
    overflow_seen = 1'b0;
    forever begin
      read_overflow("at the end of the long epoch", overflow_bit, status);
      if (overflow_bit && !overflow_seen) begin
        overflow_seen = 1'b1;
        read_counter(ADDR_ACCEPTED, accepted);
        $display("STATUS.OVERFLOW set with %0d windows accepted", accepted);
        check(accepted >= LONG_EPOCH, $sformatf("STATUS.OVERFLOW set after %0d windows of an epoch of %0d", accepted, LONG_EPOCH));
      end
      if ((status & SOLVER_BUSY) != 0) break;
      if ($realtime > deadline) begin
        fail("the long epoch did not close");
        break;
      end
    end
    check(overflow_bit, $sformatf("STATUS.OVERFLOW clear when the saturated epoch closed (STATUS 0x%08h)", status));
    full_scale = 1'b0;

    // The solve of the saturated epoch. A wrapped sum would turn bin 0 negative.
    deadline = $realtime + 200000.0;
    forever begin
      read_counter(ADDR_TAP_UPDATES, updates);
      if (updates >= 1) break;
      if ($realtime > deadline) begin
        fail("no tap update after the long epoch");
        break;
      end
    end
    read_taps(updates);
    cross_sum = BIN0_CROSS_RE * LONG_EPOCH;
    expect_bin0_epoch(cross_sum - 64'sd4294967296, BIN0_CROSS_IM * LONG_EPOCH, BIN0_POWER * LONG_EPOCH, DEFAULT_LAMBDA);
    expect_wrapped_centre = expect_i[CENTRE];
    expect_bin0_epoch(CROSS_MAX, BIN0_CROSS_IM * LONG_EPOCH, BIN0_POWER * LONG_EPOCH, DEFAULT_LAMBDA);
    $display("centre tap %0d, %0d if saturated, %0d if wrapped", part_i(dut_taps[CENTRE]), expect_i[CENTRE], expect_wrapped_centre);
    check_taps("taps after an epoch that saturated bin 0", 2.0);

    // Sticky through later windows, and writes that leave it set
    wait_core(20000);
    expect_overflow(1'b1, "after the solve of the saturated epoch");
    write_status(~OVERFLOW, 4'b1111, "every bit but OVERFLOW");
    expect_overflow(1'b1, "after a write with bit 8 low");
    write_status(OVERFLOW, 4'b1101, "bit 8 without its byte strobe");
    expect_overflow(1'b1, "after a write with byte 1 not strobed");

    // presetn alone keeps the flag. The first access after the release reads it.
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(8);
    @(negedge pclk);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_STATUS;
    pstrb = 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    apb_complete("STATUS read in the first pclk cycle after presetn", APB_TIMEOUT, data, error, waits);
    check(!error, "STATUS read in the first pclk cycle after presetn ended with PSLVERR");
    check((data & OVERFLOW) != 0, $sformatf("STATUS read 0x%08h right after presetn: OVERFLOW lost", data));
    expect_register(ADDR_CTRL, 32'h0, "CTRL after presetn");
    expect_overflow(1'b1, "after presetn alone");

    // Write 1 to clear. Its completion means the core has cleared the flag.
    write_status(OVERFLOW, 4'b0010, "clear");
    expect_overflow(1'b0, "right after the clear");

    // Epochs that do not saturate leave it clear.
    read_counter(ADDR_TAP_UPDATES, updates);
    configure(0, 2, DEFAULT_LAMBDA, 1'b1);
    deadline = $realtime + 1.0e6;
    forever begin
      read_counter(ADDR_TAP_UPDATES, accepted);
      if (accepted > updates) break;
      if ($realtime > deadline) begin
        fail("no tap update on the silent runs after the clear");
        break;
      end
    end
    expect_overflow(1'b0, "after an epoch of silent runs");
    write_register(ADDR_CTRL, 32'h0);
    stream_idle();
  endtask
