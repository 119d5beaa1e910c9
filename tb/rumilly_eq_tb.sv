// Self-checking testbench of rumilly_eq, one scenario a run (+test=NAME).
module rumilly_eq_tb;

  localparam int NUM_TAPS = 12;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam int CASE_DEPTH = 1 << 16;
  localparam int APB_TIMEOUT = 400;
  localparam int LATENCY_LIMIT = 10;
  localparam int STATED_LATENCY = 6;
  localparam int UNIT_TAP = 8192;
  localparam int DEFAULT_LAMBDA = 655;

  // Rising edges of each clock after its reset pin rises during which the block still holds
  // its side in reset (interface specification, Resets).
  localparam int CORE_RELEASE_EDGES = 18;
  localparam int APB_RELEASE_EDGES = 6;

  // Known runs this far apart never find both capture buffers full while no solve runs
  // (interface specification, Sample and symbol streams).
  localparam int RUN_SPACING = 2750;
  localparam int RUN_WINDOWS = 50;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_EPOCH_LEN = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ARRIVED = 12'h014;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h018;
  localparam logic [11:0] ADDR_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_EXTENDED = 12'h020;
  localparam logic [11:0] ADDR_TAP_UPDATES = 12'h024;
  localparam logic [11:0] ADDR_INFO = 12'h028;
  localparam logic [11:0] ADDR_TAP = 12'h100;

  localparam logic [31:0] HALTED = 32'h1;
  localparam logic [31:0] SOLVER_BUSY = 32'h2;
  localparam logic [31:0] WINDOW_PENDING = 32'h4;

  // Clocks
  real core_period_ns = 7.27;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.27;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial forever #10 pclk = ~pclk;

  // Design ports
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sym = 1'b0;
  logic smp_known = 1'b0;
  logic [1:0] smp_ref = '0;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rumilly_eq dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_sym(smp_sym),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_known(smp_known),
    .smp_ref(smp_ref),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Verdict
  int error_count = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Test inputs
  logic [31:0] case_memory [CASE_DEPTH];
  int case_length = 0;
  logic [31:0] model_taps [NUM_TAPS];
  real tolerance = 0.0;

  task automatic load_case(string name);
    string path;
    int file;
    int code;
    string line;
    bit found;
    int valid_count;
    for (int k = 0; k < CASE_DEPTH; k++) case_memory[k] = 32'hFFFF_FFFF;
    path = {"tests/cases/", name, ".samples.hex"};
    $readmemh(path, case_memory);
    case_length = 0;
    while (case_length < CASE_DEPTH && case_memory[case_length][31] == 1'b0) case_length++;
    if (case_length == 0) fail({"no samples read from ", path});
    if (case_length == CASE_DEPTH) fail({path, " is longer than the bench's case memory"});
    valid_count = 0;
    for (int k = 0; k < case_length; k++) if (case_memory[k][24]) valid_count++;
    if (valid_count % 2 != 0) fail({path, " holds an odd number of valid samples, so smp_sym cannot alternate across its repeat"});

    for (int k = 0; k < NUM_TAPS; k++) model_taps[k] = 32'hDEAD_BEEF;
    path = {"tests/cases/", name, ".taps.hex"};
    $readmemh(path, model_taps);
    for (int k = 0; k < NUM_TAPS; k++) if (model_taps[k] === 32'hDEAD_BEEF) fail($sformatf("%s lacks tap %0d", path, k));

    path = {"tests/cases/", name, ".tolerance"};
    found = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
    end else begin
      while (!found && !$feof(file)) begin
        code = $fgets(line, file);
        if (code == 0) break;
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%f", tolerance) == 1) found = 1;
      end
      $fclose(file);
    end
    if (!found) fail({"no tolerance in ", path});
    $display("case %s: %0d samples, %0d valid, tolerance %0.2f LSB", name, case_length, valid_count, tolerance);
  endtask

  function automatic int part_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int part_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  // Taps of the bench's own FIR
  int fir_tap_i [NUM_TAPS];
  int fir_tap_q [NUM_TAPS];

  // Sample stream
  typedef enum int {SOURCE_IDLE, SOURCE_CASE, SOURCE_RANDOM, SOURCE_RUNS, SOURCE_WINDOWS} source_t;
  source_t source = SOURCE_IDLE;
  int case_index = 0;
  bit last_driven_sym = 1'b0;
  int random_valid_percent = 100;
  int random_known_percent = 0;
  bit random_bursts = 1'b0;
  int burst_left = 0;
  int burst_countdown = 100;
  int burst_kind = 0;
  int burst_i [NUM_TAPS];
  int burst_q [NUM_TAPS];
  int release_edges = 0;
  int case_shift = 0;
  int run_spacing = 0;
  int run_symbols = 0;
  bit run_silent = 1'b0;
  int run_phase = 0;
  longint run_start_cycle = 0;
  int release_sym_edge = CORE_RELEASE_EDGES;
  longint window_at = -1;
  int window_known = 0;
  int window_left = 0;
  longint window_start_cycle = 0;
  bit stop_mid_symbol = 1'b0;

  function automatic int extreme(bit positive);
    return positive ? 511 : -512;
  endfunction

  // Samples that drive one part of a symbol's sum to its largest or smallest value under the
  // bench's taps, in turn for I and Q.
  function automatic void plan_burst();
    int k;
    bit flip;
    flip = burst_kind[0];
    for (int i = 0; i < NUM_TAPS; i++) begin
      k = NUM_TAPS - 1 - i;
      if (burst_kind[1] == 1'b0) begin
        burst_i[k] = extreme((fir_tap_i[i] >= 0) ^ flip);
        burst_q[k] = extreme((fir_tap_q[i] < 0) ^ flip);
      end else begin
        burst_i[k] = extreme((fir_tap_q[i] >= 0) ^ flip);
        burst_q[k] = extreme((fir_tap_i[i] >= 0) ^ flip);
      end
    end
    burst_kind = (burst_kind + 1) % 4;
  endfunction

  // Drives the next sample, or noise with smp_valid low, just after a falling edge of clk_core.
  function automatic void drive_sample();
    logic [31:0] word;
    int k;
    // The sample before a symbol's completing one has been driven, so the symbol stays half
    // formed and no symbol boundary comes until the stream resumes.
    if (stop_mid_symbol && last_driven_sym == 1'(CENTRE % 2)) begin
      stop_mid_symbol = 1'b0;
      source = SOURCE_IDLE;
    end
    case (source)
      SOURCE_IDLE: begin
        smp_valid = 1'b0;
      end
      SOURCE_CASE: begin
        word = case_memory[case_index];
        if (word[24] && word[23] == last_driven_sym) begin
          // A filler sample keeps smp_sym alternating where the case is entered.
          smp_valid = 1'b1;
          smp_sym = !last_driven_sym;
          smp_known = 1'b0;
          smp_ref = 2'b00;
          smp_i = '0;
          smp_q = '0;
          last_driven_sym = !last_driven_sym;
        end else begin
          {smp_valid, smp_sym, smp_known, smp_ref, smp_q, smp_i} = word[24:0];
          // A weaker signal, the case's samples divided by 2^case_shift and rounded
          if (case_shift > 0) begin
            smp_i = 10'((int'($signed(word[9:0])) + (1 << (case_shift - 1))) >>> case_shift);
            smp_q = 10'((int'($signed(word[19:10])) + (1 << (case_shift - 1))) >>> case_shift);
          end
          if (word[24]) last_driven_sym = word[23];
          case_index = (case_index + 1 == case_length) ? 0 : case_index + 1;
        end
      end
      SOURCE_RANDOM: begin
        if (burst_left == 0 && random_bursts && burst_countdown > 0) burst_countdown--;
        // The sample at rising edge release_sym_edge after a core reset is an smp_sym sample.
        // At CORE_RELEASE_EDGES a core that starts early sees one symbol more, and one after
        // it a core that starts late sees one less.
        if (rst_core_n && release_edges + 2 == release_sym_edge && !last_driven_sym) begin
          smp_valid = 1'b0;
        end else if ($urandom_range(99) < random_valid_percent) begin
          smp_valid = 1'b1;
          smp_sym = !last_driven_sym;
          last_driven_sym = !last_driven_sym;
          smp_known = ($urandom_range(99) < random_known_percent);
          smp_ref = 2'($urandom);
          if (burst_left == 0 && random_bursts && burst_countdown == 0 && last_driven_sym == 1'b0) begin
            plan_burst();
            burst_left = NUM_TAPS;
            burst_countdown = 60 + $urandom_range(80);
          end
          if (burst_left > 0) begin
            k = NUM_TAPS - burst_left;
            smp_i = 10'(burst_i[k]);
            smp_q = 10'(burst_q[k]);
            burst_left--;
          end else begin
            smp_i = 10'($urandom);
            smp_q = 10'($urandom);
          end
        end else begin
          // Fields of an invalid cycle are noise that the design must ignore.
          smp_valid = 1'b0;
          smp_sym = 1'($urandom);
          smp_known = 1'($urandom);
          smp_ref = 2'($urandom);
          smp_i = 10'($urandom);
          smp_q = 10'($urandom);
        end
      end
      SOURCE_RUNS: begin
        // A sample on every cycle and a known run of run_symbols every run_spacing cycles. A
        // silent stream carries zero samples and one reference point throughout.
        if (run_phase == 0) run_start_cycle = core_cycle;
        smp_valid = 1'b1;
        smp_sym = !last_driven_sym;
        last_driven_sym = !last_driven_sym;
        smp_known = smp_sym && run_phase < 2 * run_symbols;
        smp_ref = run_silent ? 2'b00 : 2'($urandom);
        smp_i = run_silent ? 10'd0 : 10'($urandom);
        smp_q = run_silent ? 10'd0 : 10'($urandom);
        run_phase = (run_phase + 1 == run_spacing) ? 0 : run_phase + 1;
      end
      SOURCE_WINDOWS: begin
        // Random data with no known symbol, and on request one silent window: 256 zero samples
        // whose first window_known symbols are known as 1 + j. Every such window gives the
        // solver the same input.
        smp_valid = 1'b1;
        smp_sym = !last_driven_sym;
        last_driven_sym = !last_driven_sym;
        if (window_at >= 0 && core_cycle >= window_at && smp_sym) begin
          window_at = -1;
          window_left = 256;
          window_start_cycle = core_cycle;
        end
        if (window_left > 0) begin
          smp_known = smp_sym && window_left > 256 - 2 * window_known;
          smp_ref = 2'b00;
          smp_i = '0;
          smp_q = '0;
          window_left--;
        end else begin
          smp_known = 1'b0;
          smp_ref = 2'($urandom);
          smp_i = 10'($urandom);
          smp_q = 10'($urandom);
        end
      end
      default: smp_valid = 1'b0;
    endcase
  endfunction

  task automatic stream_case();
    case_index = 0;
    source = SOURCE_CASE;
  endtask

  task automatic stream_random(int valid_percent, int known_percent, bit bursts);
    random_valid_percent = valid_percent;
    random_known_percent = known_percent;
    random_bursts = bursts;
    burst_left = 0;
    burst_countdown = 40;
    source = SOURCE_RANDOM;
  endtask

  task automatic stream_runs(int spacing, int symbols, bit silent);
    run_spacing = spacing;
    run_symbols = symbols;
    run_silent = silent;
    run_phase = 0;
    source = SOURCE_RUNS;
  endtask

  task automatic stream_idle();
    source = SOURCE_IDLE;
  endtask

  task automatic stream_windows(int known_symbols);
    window_known = known_symbols;
    window_at = -1;
    window_left = 0;
    source = SOURCE_WINDOWS;
  endtask

  // Starts a silent window at the first smp_sym sample from the given cycle on, and waits until
  // it has filled.
  task automatic send_window(input longint at_cycle, output longint start_cycle);
    window_at = at_cycle;
    while (window_at >= 0 || window_left > 0) @(negedge clk_core);
    start_cycle = window_start_cycle;
  endtask

  task automatic stop_stream_mid_symbol();
    stop_mid_symbol = 1'b1;
    while (stop_mid_symbol) @(negedge clk_core);
  endtask

  // Symbol monitor and reference FIR
  typedef logic [NUM_TAPS-1:0][9:0] window_t;

  typedef struct {
    longint cycle;
    bit check_value;
    int expect_i;
    int expect_q;
    window_t window_i;
    window_t window_q;
  } due_t;

  // Symbols recorded across a tap update, judged once both tap sets are known
  typedef struct {
    window_t window_i;
    window_t window_q;
    int symbol_i;
    int symbol_q;
    longint cycle;
  } recorded_t;

  recorded_t recorded [$];
  bit record_symbols = 1'b0;

  due_t due_queue [$];
  longint core_cycle = 0;
  longint symbols_out = 0;
  longint symbols_checked = 0;
  longint symbols_wrong = 0;
  int latency_seen = -1;
  bit monitor_armed = 1'b0;
  bit monitor_blank = 1'b1;
  bit blank_before = 1'b0;
  bit fir_check = 1'b0;
  bit previous_sym_valid = 1'b0;
  bit previous_input_sym = 1'b0;
  bit input_seen = 1'b0;
  bit pairing_fresh = 1'b1;
  int samples_since_reset = 0;
  int history_i [NUM_TAPS];
  int history_q [NUM_TAPS];

  function automatic int saturate12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic void clear_history();
    for (int k = 0; k < NUM_TAPS; k++) begin
      history_i[k] = 0;
      history_q[k] = 0;
    end
    due_queue.delete();
    input_seen = 1'b0;
    samples_since_reset = 0;
    pairing_fresh = 1'b1;
  endfunction

  function automatic void set_unit_taps();
    for (int k = 0; k < NUM_TAPS; k++) begin
      fir_tap_i[k] = (k == CENTRE) ? UNIT_TAP : 0;
      fir_tap_q[k] = 0;
    end
  endfunction

  // Rising edges of clk_core since rst_core_n rose
  always @(posedge clk_core) begin
    if (!rst_core_n) release_edges = 0;
    else if (release_edges < CORE_RELEASE_EDGES) release_edges++;
  end

  // Outputs are read and inputs driven at the falling edge of clk_core, half a cycle from the
  // design's sampling edge. A sample driven at fall n is present at the next rising edge, and a
  // symbol read at fall m is present at the rising edge after it, so the latency is m - n.
  always @(negedge clk_core) begin
    longint sum_i;
    longint sum_q;
    due_t due;
    core_cycle++;

    // Outputs. A reset asserted in this time step may not have reached the flops yet, so
    // sym_valid is judged from the second falling edge of a reset or pause on. A sample
    // driven now is present at rising edge release_edges + 1 after the release, so the
    // core takes it from release_edges = CORE_RELEASE_EDGES on.
    if (!rst_core_n || monitor_blank || release_edges < CORE_RELEASE_EDGES) begin
      if (monitor_armed && blank_before && sym_valid) fail("sym_valid high while the core is in reset or its sample bus is ignored");
      clear_history();
      blank_before = 1'b1;
    end else begin
      blank_before = 1'b0;
      while (due_queue.size() > 0 && core_cycle - due_queue[0].cycle > longint'(LATENCY_LIMIT)) begin
        fail($sformatf("the symbol completed at cycle %0d did not leave within %0d cycles", due_queue[0].cycle, LATENCY_LIMIT));
        void'(due_queue.pop_front());
      end
      if (sym_valid) begin
        symbols_out++;
        if (previous_sym_valid) fail("sym_valid high in two cycles in a row");
        // The first symbol after a reset is matched at the latency seen so far, or else the
        // interface's stated one, where a symbol is due then. Symbols lost after a reset
        // then show as lost rather than as late.
        if (pairing_fresh) begin
          pairing_fresh = 1'b0;
          for (int k = 1; k < due_queue.size(); k++) begin
            if (core_cycle - due_queue[k].cycle == longint'(latency_seen < 0 ? STATED_LATENCY : latency_seen)) begin
              repeat (k) begin
                fail($sformatf("the symbol completed at cycle %0d did not leave", due_queue[0].cycle));
                void'(due_queue.pop_front());
              end
              break;
            end
          end
        end
        if (due_queue.size() == 0) begin
          fail("sym_valid with no symbol due");
        end else begin
          due = due_queue.pop_front();
          if (latency_seen < 0) begin
            latency_seen = int'(core_cycle - due.cycle);
            $display("FIR latency %0d cycles from the completing sample to sym_valid", latency_seen);
          end else if (core_cycle - due.cycle != longint'(latency_seen)) begin
            fail($sformatf("symbol after %0d cycles, earlier ones after %0d", core_cycle - due.cycle, latency_seen));
          end
          if (record_symbols) begin
            recorded.push_back('{due.window_i, due.window_q, int'($signed(sym_i)), int'($signed(sym_q)), due.cycle});
          end
          if (due.check_value) begin
            symbols_checked++;
            if (int'($signed(sym_i)) != due.expect_i || int'($signed(sym_q)) != due.expect_q) begin
              symbols_wrong++;
              fail($sformatf("symbol (%0d, %0d), expected (%0d, %0d)", $signed(sym_i), $signed(sym_q), due.expect_i, due.expect_q));
            end
          end
        end
      end
    end
    previous_sym_valid = sym_valid;

    // Inputs and the bench's own FIR
    drive_sample();
    if (rst_core_n && !monitor_blank && release_edges >= CORE_RELEASE_EDGES && smp_valid) begin
      if (input_seen && smp_sym == previous_input_sym) fail("bench stimulus breaks smp_sym alternation");
      previous_input_sym = smp_sym;
      input_seen = 1'b1;
      for (int k = NUM_TAPS - 1; k > 0; k--) begin
        history_i[k] = history_i[k - 1];
        history_q[k] = history_q[k - 1];
      end
      history_i[0] = int'($signed(smp_i));
      history_q[0] = int'($signed(smp_q));

      // A symbol is formed when the sample CENTRE places after its own smp_sym sample
      // arrives, so the first CENTRE samples after a reset complete none.
      samples_since_reset++;
      if (smp_sym && samples_since_reset > CENTRE) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < NUM_TAPS; k++) begin
          sum_i += longint'(fir_tap_i[k]) * history_i[k] - longint'(fir_tap_q[k]) * history_q[k];
          sum_q += longint'(fir_tap_i[k]) * history_q[k] + longint'(fir_tap_q[k]) * history_i[k];
        end
        due.cycle = core_cycle;
        due.check_value = fir_check;
        for (int k = 0; k < NUM_TAPS; k++) begin
          due.window_i[k] = 10'(history_i[k]);
          due.window_q[k] = 10'(history_q[k]);
        end
        due.expect_i = saturate12((sum_i + 1024) >>> 11);
        due.expect_q = saturate12((sum_q + 1024) >>> 11);
        due_queue.push_back(due);
      end
    end
  end

  // APB requester and completer checks
  bit apb_monitor = 1'b0;

  // The requester drives at the falling edge of pclk. The completer's outputs are checked just
  // after it, against the requester's signals that the next rising edge will see.
  always @(negedge pclk) begin
    #0.01;
    if (apb_monitor) begin
      if (pready && !(psel && penable)) fail("pready high outside the access phase of a transfer");
      if (pslverr && !pready) fail("pslverr high without pready");
      if (!presetn && pready) fail("pready high while presetn is low");
    end
  end

  // Waits for pready with psel and penable driven for the access phase, then ends the transfer.
  task automatic apb_complete(input string what, input int limit, output logic [31:0] read_data, output bit error,
                              output int waits);
    waits = 0;
    while (!pready) begin
      @(negedge pclk);
      waits++;
      if (waits > limit) begin
        fail({what, " never completed"});
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit skip_setup, output logic [31:0] read_data,
                              output bit error, output int waits);
    @(negedge pclk);
    psel = 1'b1;
    penable = skip_setup;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : 32'($urandom);
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);
    if (!skip_setup) begin
      @(negedge pclk);
      penable = 1'b1;
    end
    apb_complete($sformatf("APB %s of 0x%03h", write ? "write" : "read", address), APB_TIMEOUT, read_data, error, waits);
  endtask

  function automatic bit config_register(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_STEP || address == ADDR_EPOCH_LEN || address == ADDR_LAMBDA || address == ADDR_INFO;
  endfunction

  task automatic write_strobed(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] ignored;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, strobe, 1'b0, ignored, error, waits);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
    if (waits != 0) fail($sformatf("write to 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    write_strobed(address, data, 4'b1111);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, 4'h0, 1'b0, data, error, waits);
    if (error) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
    if (config_register(address) && waits != 0) fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] ignored;
    bit error;
    int waits;
    apb_transfer(write, address, data, 4'b1111, 1'b0, ignored, error, waits);
    if (!error) fail($sformatf("%s: %s of 0x%03h ended without PSLVERR", what, write ? "write" : "read", address));
  endtask

  // Transfers back to back: each setup phase is driven right after the pclk edge at which the
  // previous transfer completed, with no idle cycle between them.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
  } transfer_t;

  task automatic apb_back_to_back(transfer_t transfers [$]);
    logic [31:0] read_data;
    bit error;
    int waits;
    @(negedge pclk);
    foreach (transfers[n]) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = transfers[n].write;
      paddr = transfers[n].address;
      pwdata = transfers[n].write ? transfers[n].data : 32'($urandom);
      pstrb = transfers[n].write ? 4'b1111 : 4'b0000;
      pprot = 3'($urandom);
      @(negedge pclk);
      penable = 1'b1;
      waits = 0;
      while (!pready) begin
        @(negedge pclk);
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("back-to-back transfer %0d to 0x%03h never completed", n, transfers[n].address));
          break;
        end
      end
      read_data = prdata;
      error = pslverr;
      if (error != transfers[n].error)
        fail($sformatf("back-to-back %s of 0x%03h (transfer %0d) ended with PSLVERR %0b, expected %0b",
                       transfers[n].write ? "write" : "read", transfers[n].address, n, error, transfers[n].error));
      if (!transfers[n].write && !transfers[n].error && read_data !== transfers[n].data)
        fail($sformatf("back-to-back read of 0x%03h (transfer %0d) returned 0x%08h, expected 0x%08h",
                       transfers[n].address, n, read_data, transfers[n].data));
      if (!transfers[n].error && config_register(transfers[n].address) && waits != 0)
        fail($sformatf("back-to-back access to 0x%03h (transfer %0d) took %0d wait states", transfers[n].address, n, waits));
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Core waits and register polling
  bit seen_solver_busy = 1'b0;
  bit seen_window_pending = 1'b0;
  bit seen_running = 1'b0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if ((status & ~32'h7) != 0) fail($sformatf("STATUS 0x%08h has reserved bits set (OVERFLOW reads 0 in this revision)", status));
    if ((status & SOLVER_BUSY) != 0) seen_solver_busy = 1'b1;
    if ((status & WINDOW_PENDING) != 0) seen_window_pending = 1'b1;
    if ((status & HALTED) == 0) seen_running = 1'b1;
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    read_register(address, data);
    if (data[31:16] != 0) fail($sformatf("counter 0x%03h reads 0x%08h with upper bits set", address, data));
    value = int'(data[15:0]);
  endtask

  // Polls until a core-backed read succeeds, which follows the end of a core reset.
  task automatic wait_core_readable(real limit_ns);
    logic [31:0] data;
    bit error;
    int waits;
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b0, data, error, waits);
      if (!error) break;
      if ($realtime > deadline) begin
        fail("core-backed reads still end with PSLVERR after the core reset ended");
        break;
      end
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit_ns, string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime > deadline) begin
        fail($sformatf("timed out waiting for %s (STATUS 0x%08h)", what, status));
        break;
      end
    end
  endtask

  task automatic wait_tap_updates(input int minimum, input real limit_ns, output int updates);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      read_counter(ADDR_TAP_UPDATES, updates);
      if (updates >= minimum) break;
      if ($realtime > deadline) begin
        fail($sformatf("timed out waiting for TAP_UPDATES to reach %0d (it is %0d)", minimum, updates));
        break;
      end
    end
  endtask

  task automatic wait_arrived(input int minimum, input real limit_ns, output int arrived);
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_counter(ADDR_ARRIVED, arrived);
      if (arrived >= minimum) break;
      if ($realtime > deadline) begin
        fail($sformatf("timed out waiting for WINDOWS_ARRIVED to reach %0d (it is %0d)", minimum, arrived));
        break;
      end
    end
  endtask

  task automatic wait_accepted(input int minimum, input real limit_ns, output int accepted);
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_counter(ADDR_ACCEPTED, accepted);
      if (accepted >= minimum) break;
      if ($realtime > deadline) begin
        fail($sformatf("timed out waiting for WINDOWS_ACCEPTED to reach %0d (it is %0d)", minimum, accepted));
        break;
      end
    end
  endtask

  // Taps
  logic [31:0] dut_taps [NUM_TAPS];
  int expect_i [NUM_TAPS];
  int expect_q [NUM_TAPS];

  task automatic read_taps(output int updates);
    int count_before;
    int count_after;
    for (int attempt = 0; attempt < 6; attempt++) begin
      read_counter(ADDR_TAP_UPDATES, count_before);
      for (int k = 0; k < NUM_TAPS; k++) read_register(ADDR_TAP + 12'(4 * k), dut_taps[k]);
      read_counter(ADDR_TAP_UPDATES, count_after);
      updates = count_after;
      if (count_before == count_after) return;
    end
    fail("no consistent tap set after six tries");
  endtask

  function automatic void expect_model();
    for (int k = 0; k < NUM_TAPS; k++) begin
      expect_i[k] = part_i(model_taps[k]);
      expect_q[k] = part_q(model_taps[k]);
    end
  endfunction

  function automatic void expect_unit();
    for (int k = 0; k < NUM_TAPS; k++) begin
      expect_i[k] = (k == CENTRE) ? UNIT_TAP : 0;
      expect_q[k] = 0;
    end
  endfunction

  // One update of the tap loop from old toward the expected targets, tap + ((target - tap) >>> step).
  function automatic void step_expectation(logic [31:0] old_taps [NUM_TAPS], int step);
    int old_i;
    int old_q;
    for (int k = 0; k < NUM_TAPS; k++) begin
      old_i = part_i(old_taps[k]);
      old_q = part_q(old_taps[k]);
      expect_i[k] = old_i + ((expect_i[k] - old_i) >>> step);
      expect_q[k] = old_q + ((expect_q[k] - old_q) >>> step);
    end
  endfunction

  function automatic void expect_step_from(logic [31:0] old_taps [NUM_TAPS], int step);
    expect_model();
    step_expectation(old_taps, step);
  endfunction

  function automatic void check_taps(string what, real allowed);
    real worst;
    real error_i;
    real error_q;
    worst = 0.0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      error_i = (part_i(dut_taps[k]) > expect_i[k]) ? part_i(dut_taps[k]) - expect_i[k] : expect_i[k] - part_i(dut_taps[k]);
      error_q = (part_q(dut_taps[k]) > expect_q[k]) ? part_q(dut_taps[k]) - expect_q[k] : expect_q[k] - part_q(dut_taps[k]);
      if (error_i > worst) worst = error_i;
      if (error_q > worst) worst = error_q;
      if (error_i > allowed || error_q > allowed)
        fail($sformatf("%s: tap %0d is (%0d, %0d), expected (%0d, %0d) within %0.2f", what, k, part_i(dut_taps[k]),
                       part_q(dut_taps[k]), expect_i[k], expect_q[k], allowed));
    end
    $display("%s: largest tap error %0.0f LSB (allowed %0.2f)", what, worst, allowed);
  endfunction

  // The flat case's taps scale with 1/(1 + lambda), since every bin holds 1/(1 + lambda).
  localparam int BIG_LAMBDA = 65535;

  function automatic void expect_flat_at_big_lambda();
    real scale;
    scale = (1.0 + real'(DEFAULT_LAMBDA) / 65536.0) / (1.0 + real'(BIG_LAMBDA) / 65536.0);
    for (int k = 0; k < NUM_TAPS; k++) begin
      expect_i[k] = int'(real'(part_i(model_taps[k])) * scale);
      expect_q[k] = int'(real'(part_q(model_taps[k])) * scale);
    end
  endfunction

  // A flat transponder at a received level of 1/scale with lambda = 0 gives G = scale in the bins
  // where the solver divides (0 to 64 and 192 to 255) and 1 in the others. The taps are the
  // inverse transform of that, saturated to 16 bits.
  function automatic void expect_flat_at_level(real scale);
    real tap;
    real band;
    int lag;
    for (int k = 0; k < NUM_TAPS; k++) begin
      lag = k - CENTRE;
      band = 0.0;
      for (int b = -64; b <= 64; b++) band += $cos(2.0 * 3.14159265358979 * real'(b * lag) / 256.0);
      tap = ((lag == 0 ? 256.0 : 0.0) + (scale - 1.0) * band) / 256.0 * real'(UNIT_TAP);
      expect_i[k] = (tap > 32767.0) ? 32767 : ((tap < -32768.0) ? -32768 : int'(tap));
      expect_q[k] = 0;
    end
  endfunction

  // With no received signal and known runs that fill each window with one point, the
  // reference has power only in bins 0 and 128 and the cross-spectrum is zero. Bin 0 then
  // takes G = 0 and every other bin, with zero reference power or no division, 1/(1 + lambda).
  function automatic void expect_silent_runs(int lambda);
    real tap;
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap = ((k == CENTRE ? 256.0 : 0.0) - 1.0) / 256.0 * real'(UNIT_TAP) / (1.0 + real'(lambda) / 65536.0);
      expect_i[k] = int'(tap);
      expect_q[k] = 0;
    end
  endfunction

  function automatic bit taps_equal(logic [31:0] first [NUM_TAPS], logic [31:0] second [NUM_TAPS]);
    for (int k = 0; k < NUM_TAPS; k++) if (first[k] !== second[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void use_dut_taps();
    for (int k = 0; k < NUM_TAPS; k++) begin
      fir_tap_i[k] = part_i(dut_taps[k]);
      fir_tap_q[k] = part_q(dut_taps[k]);
    end
  endfunction

  function automatic bit symbol_matches(recorded_t symbol, logic [31:0] taps [NUM_TAPS]);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      sum_i += longint'(part_i(taps[k])) * $signed(symbol.window_i[k]) - longint'(part_q(taps[k])) * $signed(symbol.window_q[k]);
      sum_q += longint'(part_i(taps[k])) * $signed(symbol.window_q[k]) + longint'(part_q(taps[k])) * $signed(symbol.window_i[k]);
    end
    return saturate12((sum_i + 1024) >>> 11) == symbol.symbol_i && saturate12((sum_q + 1024) >>> 11) == symbol.symbol_q;
  endfunction

  // Every symbol recorded across one tap update is formed from the old set or the new one,
  // and none from the old set follows one from the new set.
  function automatic void check_swap(logic [31:0] old_taps [NUM_TAPS], logic [31:0] new_taps [NUM_TAPS]);
    int old_count;
    int new_count;
    int both_count;
    bit old_match;
    bit new_match;
    old_count = 0;
    new_count = 0;
    both_count = 0;
    foreach (recorded[n]) begin
      old_match = symbol_matches(recorded[n], old_taps);
      new_match = symbol_matches(recorded[n], new_taps);
      if (old_match && new_match) begin
        both_count++;
      end else if (old_match) begin
        if (new_count > 0) fail($sformatf("symbol %0d of the swap record is formed from the old taps after the new ones", n));
        old_count++;
      end else if (new_match) begin
        new_count++;
      end else begin
        fail($sformatf("symbol %0d of the swap record, (%0d, %0d), is formed from neither tap set", n,
                       recorded[n].symbol_i, recorded[n].symbol_q));
      end
    end
    $display("tap swap: %0d symbols from the old taps, %0d from the new, %0d alike under both", old_count, new_count, both_count);
    check(old_count > 0 && new_count > 0, "the tap swap did not fall within the recorded symbols");
  endfunction

  // Resets
  // A test that follows another in the same run starts from a drained FIR.
  task automatic next_test();
    stream_idle();
    wait_core(40);
    clear_history();
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    monitor_blank = 1'b1;
    wait_core(2);
    monitor_armed = 1'b1;
    wait_pclk(4);
    apb_monitor = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core_readable(5000.0);
    set_unit_taps();
    monitor_blank = 1'b0;
  endtask

  task automatic configure(int step, int epoch_len, int lambda, bit enable);
    write_register(ADDR_STEP, 32'(step));
    write_register(ADDR_EPOCH_LEN, 32'(epoch_len));
    write_register(ADDR_LAMBDA, 32'(lambda));
    write_register(ADDR_CTRL, 32'(enable));
  endtask

  task automatic disable_and_halt();
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 200000.0, "HALTED after ENABLE cleared");
  endtask

  // Counter consistency once halted
  task automatic check_window_counters(output int arrived, output int accepted, output int dropped, output int extended,
                                       output int updates);
    read_counter(ADDR_ARRIVED, arrived);
    read_counter(ADDR_ACCEPTED, accepted);
    read_counter(ADDR_DROPPED, dropped);
    read_counter(ADDR_EXTENDED, extended);
    read_counter(ADDR_TAP_UPDATES, updates);
    $display("WINDOWS_ARRIVED %0d WINDOWS_ACCEPTED %0d WINDOWS_DROPPED %0d EPOCHS_EXTENDED %0d TAP_UPDATES %0d",
             arrived, accepted, dropped, extended, updates);
    check(arrived == accepted + dropped, "WINDOWS_ARRIVED differs from WINDOWS_ACCEPTED plus WINDOWS_DROPPED");
  endtask

  // FIR checks on a random stream with gaps and full-scale bursts
  task automatic check_fir_random(int cycles, int valid_percent);
    longint checked_before;
    longint wrong_before;
    checked_before = symbols_checked;
    wrong_before = symbols_wrong;
    fir_check = 1'b1;
    stream_random(valid_percent, 20, 1'b1);
    wait_core(cycles);
    stream_idle();
    wait_core(LATENCY_LIMIT + 4);
    fir_check = 1'b0;
    $display("FIR: %0d symbols checked against the bench's sum with smp_valid %0d%% of cycles, %0d wrong",
             symbols_checked - checked_before, valid_percent, symbols_wrong - wrong_before);
    check(symbols_checked - checked_before > longint'(cycles * valid_percent / 400), "too few symbols left the FIR");
  endtask

  //---------------------------------------------------------------------------------------------
  // Runs
  //---------------------------------------------------------------------------------------------

  // Sustained workload: throughput, latency, window counters and converged taps
  task automatic test_workload();
    longint first_cycle;
    longint first_symbols;
    longint last_cycle;
    longint last_symbols;
    real msym_per_s;
    int updates;
    int arrived;
    int accepted;
    int dropped;
    int extended;
    load_case("workload");
    power_on();
    configure(0, 8, DEFAULT_LAMBDA, 1'b1);
    stream_case();
    wait_core(1000);
    first_cycle = core_cycle;
    first_symbols = symbols_out;
    wait_tap_updates(2, 2.0e6, updates);
    last_cycle = core_cycle;
    last_symbols = symbols_out;
    msym_per_s = real'(last_symbols - first_symbols) * 1000.0 / (real'(last_cycle - first_cycle) * core_period_ns);
    $display("FIGURE msym_per_s %0.3f", msym_per_s);
    if (latency_seen >= 0) $display("FIGURE fir_latency_cycles %0d", latency_seen);
    check(msym_per_s >= 68.75, $sformatf("throughput %0.3f Msym/s is below 68.75", msym_per_s));
    check(latency_seen >= 0 && latency_seen <= LATENCY_LIMIT, $sformatf("FIR latency %0d cycles is over the limit", latency_seen));
    check(seen_solver_busy, "STATUS.SOLVER_BUSY never seen high");
    check(seen_window_pending, "STATUS.WINDOW_PENDING never seen high");
    check(seen_running, "STATUS.HALTED never seen low while enabled");
    read_taps(updates);
    expect_model();
    check_taps("workload taps against the model", tolerance);
    disable_and_halt();
    check_window_counters(arrived, accepted, dropped, extended, updates);
    check(updates >= 2, "fewer than two tap updates");
    check(accepted >= 16, "fewer windows accepted than two epochs of 8");
    stream_idle();
  endtask

  // FIR exactness under unit taps, then under adapted taps read back while halted
  task automatic test_fir();
    int updates;
    int updates_later;
    int arrived;
    logic [31:0] status;
    logic [31:0] taps_reset [NUM_TAPS];
    logic [31:0] taps_halted [NUM_TAPS];
    load_case("channel");
    power_on();
    check_fir_random(2000, 70);
    check_fir_random(1000, 100);
    read_counter(ADDR_ARRIVED, arrived);
    check(arrived == 0, "windows arrived while ENABLE was clear");

    // One update on the case's stream, every symbol recorded until HALTED
    read_taps(updates);
    taps_reset = dut_taps;
    recorded.delete();
    record_symbols = 1'b1;
    configure(0, 2, DEFAULT_LAMBDA, 1'b1);
    stream_case();
    wait_tap_updates(1, 1.0e6, updates);
    disable_and_halt();
    record_symbols = 1'b0;
    read_taps(updates);
    check(updates == 1, $sformatf("%0d tap updates before HALTED, expected one", updates));
    check_swap(taps_reset, dut_taps);
    expect_model();
    check_taps("channel taps against the model", tolerance);
    taps_halted = dut_taps;
    use_dut_taps();
    check_fir_random(2500, 70);
    check_fir_random(1500, 100);
    read_status(status);
    check(status == HALTED, $sformatf("STATUS 0x%08h while halted, expected only HALTED", status));
    read_taps(updates_later);
    check(updates_later == updates, "TAP_UPDATES moved while halted");
    check(taps_equal(taps_halted, dut_taps), "taps moved while halted");
  endtask

  // Convergence on one case with the model's configuration
  task automatic test_converge(string name, int epoch_len);
    int updates;
    load_case(name);
    power_on();
    read_taps(updates);
    expect_unit();
    check_taps("reset taps", 0.0);
    configure(0, epoch_len, DEFAULT_LAMBDA, 1'b1);
    stream_case();
    wait_tap_updates(1, 1.5e6, updates);
    read_taps(updates);
    expect_model();
    check_taps($sformatf("%s taps against the model", name), tolerance);
    disable_and_halt();
  endtask

  // Flat transponder: the taps are a unit impulse scaled by 1/(1 + lambda), here within 0.5%
  // of the centre tap, where the pulse's inversion that the design avoids leaves far more.
  task automatic test_flat();
    int centre;
    int updates;
    logic [31:0] converged [NUM_TAPS];
    test_converge("flat", 2);
    centre = int'(8192.0 / (1.0 + real'(DEFAULT_LAMBDA) / 65536.0));
    for (int k = 0; k < NUM_TAPS; k++) begin
      expect_i[k] = (k == CENTRE) ? centre : 0;
      expect_q[k] = 0;
    end
    check_taps("flat taps against a scaled unit impulse", 41.0);

    // One update at STEP 7 toward the large lambda's taps, from a fresh epoch
    read_taps(updates);
    converged = dut_taps;
    write_register(ADDR_LAMBDA, 32'(BIG_LAMBDA));
    write_register(ADDR_STEP, 32'h7);
    write_register(ADDR_CTRL, 32'h1);
    wait_tap_updates(updates + 1, 1.0e6, updates);
    read_taps(updates);
    expect_flat_at_big_lambda();
    step_expectation(converged, 7);
    check_taps("one update at STEP 7 toward the large lambda", 2.0);

    // The same stream 18 dB weaker with lambda = 0, which takes the inverse transform through
    // gains of 8 and the centre tap into saturation
    disable_and_halt();
    case_shift = 3;
    configure(0, 2, 0, 1'b1);
    wait_tap_updates(updates + 1, 1.0e6, updates);
    read_taps(updates);
    expect_flat_at_level(8.0);
    // The unit level's allowance of 41 LSB grows with the gain of 8.
    check_taps("flat taps at 1/8 of the unit level with lambda 0", 8.0 * 41.0);

    // No signal at all, with whole windows of known symbols. The stream starts once the core
    // holds ENABLE, which HALTED low shows, so that the first window opens at the start of a run.
    disable_and_halt();
    stream_idle();
    configure(0, 2, DEFAULT_LAMBDA, 1'b1);
    wait_status(HALTED, 32'h0, 20000.0, "HALTED low after ENABLE set");
    stream_runs(RUN_SPACING, 128, 1'b1);
    wait_tap_updates(updates + 1, 1.0e6, updates);
    read_taps(updates);
    expect_silent_runs(DEFAULT_LAMBDA);
    check_taps("taps with no received signal", 2.0);

    // A weak transponder with an echo and the largest lambda, which outweighs |H|^2 in every bin
    disable_and_halt();
    stream_idle();
    load_case("weak");
    case_shift = 0;
    configure(0, 2, BIG_LAMBDA, 1'b1);
    stream_case();
    wait_tap_updates(updates + 1, 1.0e6, updates);
    read_taps(updates);
    expect_model();
    check_taps("weak taps with the largest lambda against the model", tolerance);
  endtask

  // Window accounting and epoch extension while the solver is busy
  task automatic test_windows();
    int updates;
    int arrived;
    int arrived_later;
    int accepted;
    int dropped;
    int extended;
    int extended_at_start;
    int dropped_later;
    load_case("flat");
    power_on();
    configure(0, 1, DEFAULT_LAMBDA, 1'b1);
    stream_case();
    wait_status(SOLVER_BUSY, SOLVER_BUSY, 1.0e6, "the first solve");
    read_counter(ADDR_EXTENDED, extended_at_start);
    wait_tap_updates(1, 1.0e6, updates);
    read_counter(ADDR_EXTENDED, extended);
    $display("EPOCHS_EXTENDED %0d as the first solve started, %0d after its tap update", extended_at_start, extended);
    check(extended > extended_at_start, "EPOCHS_EXTENDED did not grow while the solver was busy at EPOCH_LEN 1");
    disable_and_halt();
    check_window_counters(arrived, accepted, dropped, extended, updates);
    check(dropped > 0, "no window dropped with known runs every 256 samples");
    check(accepted > 1, "too few windows accepted");
    wait_core(3000);
    read_counter(ADDR_ARRIVED, arrived_later);
    check(arrived_later == arrived, "windows arrived while ENABLE was clear");

    // Known runs RUN_SPACING cycles apart are all accepted while no solve is due.
    write_register(ADDR_EPOCH_LEN, 32'd1024);
    stream_runs(RUN_SPACING, 8, 1'b0);
    write_register(ADDR_CTRL, 32'h1);
    wait_arrived(arrived + RUN_WINDOWS, real'(RUN_WINDOWS + 2) * real'(RUN_SPACING) * core_period_ns, arrived_later);
    read_counter(ADDR_DROPPED, dropped_later);
    $display("known runs every %0d cycles: %0d windows arrived, %0d dropped", RUN_SPACING, arrived_later - arrived,
             dropped_later - dropped);
    check(dropped_later == dropped, $sformatf("windows dropped with known runs every %0d cycles", RUN_SPACING));
  endtask

  // ENABLE cleared during a solve, taps frozen once halted, updates resume when it is set
  task automatic test_enable();
    int updates;
    int arrived_disabled;
    int arrived;
    int accepted_at_enable;
    int accepted;
    logic [31:0] status;
    logic [31:0] previous_status;
    real deadline;
    real solve_start;
    real solve_length;
    int counter;
    logic [31:0] taps_cancelled [NUM_TAPS];
    load_case("channel");
    power_on();
    configure(0, 2, DEFAULT_LAMBDA, 1'b1);
    stream_case();

    // Clear ENABLE just after the first solve starts.
    read_status(previous_status);
    deadline = $realtime + 1.0e6;
    forever begin
      read_status(status);
      if ((status & SOLVER_BUSY) != 0 && (previous_status & SOLVER_BUSY) == 0) break;
      previous_status = status;
      if ($realtime > deadline) begin
        fail("no solve started");
        break;
      end
    end
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 100000.0, "HALTED after ENABLE cleared during a solve");
    read_taps(updates);
    check(updates == 0, "the cancelled solve still updated the taps");
    expect_unit();
    check_taps("taps after a cancelled solve", 0.0);
    read_counter(ADDR_ARRIVED, arrived_disabled);
    read_status(status);
    check(status == HALTED, $sformatf("STATUS 0x%08h while halted, expected only HALTED", status));

    // Longer than a solve, with known runs arriving all the time
    wait_core(14000);
    read_status(status);
    check(status == HALTED, $sformatf("STATUS 0x%08h after a long halt, expected only HALTED", status));
    read_taps(updates);
    check(updates == 0, "TAP_UPDATES moved while halted");
    check_taps("taps after a long halt", 0.0);
    read_counter(ADDR_ARRIVED, arrived);
    check(arrived == arrived_disabled, "windows arrived while ENABLE was clear");

    // Setting ENABLE starts a fresh epoch of EPOCH_LEN windows.
    read_counter(ADDR_ACCEPTED, accepted_at_enable);
    write_register(ADDR_CTRL, 32'h1);
    wait_status(HALTED, 32'h0, 20000.0, "HALTED low after ENABLE set");
    deadline = $realtime + 1.0e6;
    forever begin
      read_counter(ADDR_TAP_UPDATES, updates);
      read_counter(ADDR_ACCEPTED, accepted);
      if (updates > 0) break;
      if ($realtime > deadline) begin
        fail("tap updates did not resume after ENABLE was set");
        break;
      end
    end
    check(accepted >= accepted_at_enable + 2, $sformatf("tap update after %0d windows of a fresh epoch of 2", accepted - accepted_at_enable));
    read_counter(ADDR_ARRIVED, arrived);
    check(arrived > arrived_disabled, "no window arrived after ENABLE was set");
    read_taps(updates);
    expect_model();
    check_taps("channel taps after ENABLE was set again", tolerance);

    // ENABLE cleared during the inverse transform at the end of a solve. The stream stops
    // whenever a solve starts, so that no window waits for the butterfly and every solve of
    // this stream takes the same time. The first one times the second, which is cleared
    // about 1,000 cycles before its end, within its inverse transform of about 2,150.
    wait_status(SOLVER_BUSY, SOLVER_BUSY, 1.0e6, "the next solve");
    solve_start = $realtime;
    stream_idle();
    wait_status(SOLVER_BUSY, 32'h0, 1.0e6, "the end of the solve");
    solve_length = $realtime - solve_start;
    read_counter(ADDR_TAP_UPDATES, updates);
    stream_case();
    wait_status(SOLVER_BUSY, SOLVER_BUSY, 1.0e6, "the solve to be cancelled");
    solve_start = $realtime;
    stream_idle();
    if (solve_start + solve_length - 1000.0 * core_period_ns > $realtime)
      #(solve_start + solve_length - 1000.0 * core_period_ns - $realtime);
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 100000.0, "HALTED after ENABLE cleared during an inverse transform");
    read_counter(ADDR_TAP_UPDATES, counter);
    $display("solve of %0.0f ns cleared %0.0f ns before its end", solve_length, 1000.0 * core_period_ns);
    check(counter == updates, "the solve cancelled in its inverse transform still updated the taps");

    // The butterfly serves windows again once ENABLE is set.
    write_register(ADDR_CTRL, 32'h1);
    stream_case();
    wait_tap_updates(updates + 1, 1.0e6, counter);

    // ENABLE cleared while a captured window waits for the butterfly that the inverse transform
    // holds. Two solves start from a paused stream, the first to time them. In the second the
    // stream comes back 1,900 cycles before the end, after the inverse transform has taken the
    // butterfly, so the next window is captured behind it.
    for (int attempt = 0; attempt < 2; attempt++) begin
      stream_idle();
      wait_status(SOLVER_BUSY | WINDOW_PENDING, 32'h0, 1.0e6, "no solve and no window waiting with the stream paused");
      stream_case();
      wait_status(SOLVER_BUSY, SOLVER_BUSY, 1.0e6, "a solve from a paused stream");
      solve_start = $realtime;
      stream_idle();
      if (attempt == 0) begin
        wait_status(SOLVER_BUSY, 32'h0, 1.0e6, "the end of the timing solve");
        solve_length = $realtime - solve_start;
      end
    end
    read_counter(ADDR_TAP_UPDATES, updates);
    if (solve_start + solve_length - 1900.0 * core_period_ns > $realtime)
      #(solve_start + solve_length - 1900.0 * core_period_ns - $realtime);
    stream_case();
    if (solve_start + solve_length - 1250.0 * core_period_ns > $realtime)
      #(solve_start + solve_length - 1250.0 * core_period_ns - $realtime);
    read_status(status);
    check((status & (SOLVER_BUSY | WINDOW_PENDING)) == (SOLVER_BUSY | WINDOW_PENDING),
          $sformatf("STATUS 0x%08h late in the inverse transform, expected a solve and a waiting window", status));
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 100000.0, "HALTED after ENABLE cleared with a window waiting for the butterfly");
    read_status(status);
    check(status == HALTED, $sformatf("STATUS 0x%08h after a waiting window was discarded, expected only HALTED", status));
    read_counter(ADDR_TAP_UPDATES, counter);
    check(counter == updates, "the solve cancelled with a window waiting behind it still updated the taps");
    read_taps(counter);
    taps_cancelled = dut_taps;
    wait_core(3000);
    read_taps(counter);
    check(counter == updates && taps_equal(taps_cancelled, dut_taps), "taps moved while halted");

    // A fresh epoch from the running stream reaches the model's taps again.
    write_register(ADDR_CTRL, 32'h1);
    wait_tap_updates(updates + 1, 1.0e6, counter);
    read_taps(counter);
    expect_model();
    check_taps("channel taps after a window waiting for the butterfly was discarded", tolerance);
  endtask

  // Core reset alone in mid-traffic

  task automatic core_reset_cycle(bit read_waiting, int updates_before, bit check_update);
    logic [31:0] data;
    bit error;
    int waits;
    int updates;
    int counter;
    longint checked_before;

    // A core-backed read waiting when the reset starts ends with PSLVERR or the value held before.
    if (read_waiting) begin
      fork
        begin
          wait_pclk(3);
          rst_core_n = 1'b0;
          monitor_blank = 1'b1;
        end
      join_none
      apb_transfer(1'b0, ADDR_TAP_UPDATES, 32'h0, 4'h0, 1'b0, data, error, waits);
      if (!error) check(int'(data) == updates_before || int'(data) == updates_before + 1,
                        $sformatf("a read waiting across the core reset returned 0x%08h", data));
      wait_pclk(2);
    end else begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      monitor_blank = 1'b1;
      wait_pclk(5);
    end

    // During the reset
    expect_error(1'b0, ADDR_STATUS, 32'h0, "STATUS read during the core reset");
    expect_error(1'b0, ADDR_TAP_UPDATES, 32'h0, "TAP_UPDATES read during the core reset");
    expect_error(1'b0, ADDR_TAP + 12'(4 * CENTRE), 32'h0, $sformatf("TAP[%0d] read during the core reset", CENTRE));
    expect_register(ADDR_CTRL, 32'h1, "CTRL during the core reset");
    expect_register(ADDR_STEP, 32'h0, "STEP during the core reset");
    expect_register(ADDR_EPOCH_LEN, 32'h1, "EPOCH_LEN during the core reset");
    expect_register(ADDR_LAMBDA, 32'(BIG_LAMBDA), "LAMBDA during the core reset");
    expect_register(ADDR_INFO, 32'(NUM_TAPS), "INFO during the core reset");

    // A full stream without known symbols runs on through the release. Every symbol is
    // checked under unit taps, from the first sample that the core takes.
    set_unit_taps();
    stream_random(100, 0, 1'b1);
    checked_before = symbols_checked;
    fir_check = 1'b1;
    monitor_blank = 1'b0;
    wait_pclk(10);

    // Release with an access in the first pclk cycle after it.
    @(negedge pclk);
    rst_core_n = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_TAP + 12'(4 * CENTRE);
    pstrb = 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    apb_complete("read in the first pclk cycle after the core reset", APB_TIMEOUT, data, error, waits);
    if (!error) check(data == 32'(UNIT_TAP), $sformatf("TAP[%0d] read at the core reset's end returned 0x%08h", CENTRE, data));

    // After the reset, with the stream paused: cleared counters, unit taps, registers kept.
    wait_core_readable(5000.0);
    read_counter(ADDR_ARRIVED, counter);
    check(counter == 0, "WINDOWS_ARRIVED not cleared by the core reset");
    read_counter(ADDR_ACCEPTED, counter);
    check(counter == 0, "WINDOWS_ACCEPTED not cleared by the core reset");
    read_counter(ADDR_DROPPED, counter);
    check(counter == 0, "WINDOWS_DROPPED not cleared by the core reset");
    read_counter(ADDR_EXTENDED, counter);
    check(counter == 0, "EPOCHS_EXTENDED not cleared by the core reset");
    read_taps(updates);
    check(updates == 0, "TAP_UPDATES not cleared by the core reset");
    expect_unit();
    check_taps("taps after the core reset", 0.0);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after the core reset");
    expect_register(ADDR_LAMBDA, 32'(BIG_LAMBDA), "LAMBDA after the core reset");

    // Unit taps on the case's stream, well before the first update can happen
    stream_case();
    wait_core(2000);
    fir_check = 1'b0;
    $display("core reset: %0d symbols checked from the release on", symbols_checked - checked_before);
    check(symbols_checked - checked_before > 1000, "too few symbols checked after the core reset");

    // The core runs on the programmed configuration again.
    wait_status(HALTED, 32'h0, 20000.0, "HALTED low with the programmed ENABLE after the core reset");
    if (check_update) begin
      wait_tap_updates(1, 1.0e6, updates);
      read_taps(updates);
      expect_flat_at_big_lambda();
      check_taps("first update after the core reset (STEP 0, large lambda)", tolerance + 2.0);
    end else begin
      wait_accepted(1, 100000.0, counter);
    end
  endtask

  task automatic test_core_reset();
    int updates;
    load_case("flat");
    power_on();
    stream_case();

    // Five writes, an odd count, then a reset during the first solve.
    write_register(ADDR_LAMBDA, 32'h1234);
    write_register(ADDR_EPOCH_LEN, 32'h1);
    write_register(ADDR_LAMBDA, 32'(BIG_LAMBDA));
    write_register(ADDR_STEP, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    wait_status(SOLVER_BUSY, SOLVER_BUSY, 1.0e6, "a solve in progress");
    core_reset_cycle(1'b0, 0, 1'b1);

    // One more write, an even count, and a reset with a core-backed read waiting. The first
    // sample that the core takes after this release is an smp_sym sample.
    release_sym_edge = CORE_RELEASE_EDGES + 1;
    write_register(ADDR_STEP, 32'h0);
    read_counter(ADDR_TAP_UPDATES, updates);
    core_reset_cycle(1'b1, updates, 1'b0);
  endtask

  // APB reset alone in mid-traffic
  task automatic apb_reset_cycle(bit core_backed_first, int updates_before, logic [31:0] expected_taps [NUM_TAPS]);
    logic [31:0] data;
    bit error;
    int waits;
    int updates;
    int arrived;
    int arrived_later;

    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(8);

    // The first access after the release completes normally.
    @(negedge pclk);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = core_backed_first ? ADDR_STATUS : ADDR_CTRL;
    pstrb = 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    apb_complete("access in the first pclk cycle after presetn", APB_TIMEOUT, data, error, waits);
    $display("access begun at the release of presetn: pready at rising edge %0d of pclk after it", waits + 1);
    check(!error, "access in the first pclk cycle after presetn ended with PSLVERR");
    if (!core_backed_first) check(waits + 1 == APB_RELEASE_EDGES + 1,
                                  $sformatf("CTRL read begun at the release of presetn ended at pclk edge %0d after it, expected %0d",
                                            waits + 1, APB_RELEASE_EDGES + 1));
    if (!core_backed_first) check(data == 32'h0, $sformatf("CTRL read 0x%08h right after presetn", data));
    else check((data & ~32'h7) == 0, $sformatf("STATUS read 0x%08h right after presetn", data));

    // Registers are back at their defaults and the core takes them.
    expect_register(ADDR_CTRL, 32'h0, "CTRL after presetn");
    expect_register(ADDR_STEP, 32'h2, "STEP after presetn");
    expect_register(ADDR_EPOCH_LEN, 32'h8, "EPOCH_LEN after presetn");
    expect_register(ADDR_LAMBDA, 32'(DEFAULT_LAMBDA), "LAMBDA after presetn");
    expect_register(ADDR_INFO, 32'(NUM_TAPS), "INFO after presetn");
    wait_status(HALTED, HALTED, 100000.0, "HALTED after presetn cleared ENABLE");
    read_taps(updates);
    check(updates >= updates_before, "TAP_UPDATES cleared by presetn alone");
    if (updates == updates_before) check(taps_equal(expected_taps, dut_taps), "taps changed by presetn alone");
    read_counter(ADDR_ARRIVED, arrived);
    check(arrived > 0, "WINDOWS_ARRIVED cleared by presetn alone");
    wait_core(3000);
    read_counter(ADDR_ARRIVED, arrived_later);
    check(arrived_later == arrived, "windows still arrive after presetn cleared ENABLE");
  endtask

  task automatic test_apb_reset();
    int updates;
    logic [31:0] taps_earlier [NUM_TAPS];
    load_case("flat");
    power_on();
    stream_case();

    // Four writes, an even count, then presetn right after a tap update.
    configure(0, 1, BIG_LAMBDA, 1'b1);
    wait_tap_updates(1, 1.0e6, updates);
    read_taps(updates);
    expect_flat_at_big_lambda();
    check_taps("flat taps at the large lambda", tolerance + 2.0);
    apb_reset_cycle(1'b0, updates, dut_taps);

    // Three writes, an odd count. STEP and lambda stay at the defaults that presetn gave the core.
    taps_earlier = dut_taps;
    write_register(ADDR_EPOCH_LEN, 32'h1);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h1);
    wait_tap_updates(updates + 1, 1.0e6, updates);
    read_taps(updates);
    expect_step_from(taps_earlier, 2);
    check_taps("first update on the default STEP and lambda", tolerance / 4.0 + 2.0);
    apb_reset_cycle(1'b1, updates, dut_taps);
  endtask

  // Transfers that start with psel and penable already high when presetn is released
  task automatic unannounced_transfer(bit write, logic [11:0] address, logic [31:0] data, bit during_reset,
                                      bit check_value, logic [31:0] expected, bit timed);
    int waits;
    logic [31:0] read_data;
    bit error;
    @(negedge pclk);
    if (!during_reset) presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'b1111 : 4'b0000;
    if (during_reset) begin
      wait_pclk(3);
      presetn = 1'b1;
    end
    apb_complete("transfer begun with psel and penable high at the release of presetn", 40, read_data, error, waits);
    $display("transfer waiting at the release of presetn: pready at rising edge %0d of pclk after it", waits);
    check(!error, "transfer begun in the first cycle after presetn ended with PSLVERR");
    if (timed) check(waits == APB_RELEASE_EDGES + 1,
                     $sformatf("transfer waiting at the release of presetn ended at pclk edge %0d after it, expected %0d",
                               waits, APB_RELEASE_EDGES + 1));
    if (!write && check_value) check(read_data == expected, $sformatf("read 0x%08h right after presetn, expected 0x%08h", read_data, expected));
  endtask

  task automatic test_apb_start();
    load_case("flat");
    rst_core_n = 1'b0;
    presetn = 1'b0;
    monitor_blank = 1'b1;
    wait_core(2);
    monitor_armed = 1'b1;
    wait_pclk(4);
    apb_monitor = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // Power-on release with a read already in its access phase
    unannounced_transfer(1'b0, ADDR_INFO, 32'h0, 1'b0, 1'b1, 32'(NUM_TAPS), 1'b1);
    expect_register(ADDR_LAMBDA, 32'(DEFAULT_LAMBDA), "LAMBDA after the first transfer");
    wait_core_readable(5000.0);
    set_unit_taps();
    monitor_blank = 1'b0;
    stream_case();
    configure(0, 1, DEFAULT_LAMBDA, 1'b1);
    wait_core(1000);

    // Mid-traffic resets, a write started while still in reset
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(3);
    unannounced_transfer(1'b1, ADDR_LAMBDA, 32'h1234, 1'b1, 1'b0, 32'h0, 1'b1);
    expect_register(ADDR_LAMBDA, 32'h1234, "LAMBDA written by a transfer begun during presetn");
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(5);
    unannounced_transfer(1'b1, ADDR_CTRL, 32'h1, 1'b0, 1'b0, 32'h0, 1'b1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL written in the first cycle after presetn");
    wait_status(HALTED, 32'h0, 100000.0, "HALTED low once ENABLE was written after presetn");
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(5);
    unannounced_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, 32'h0, 1'b0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after the last presetn");
    wait_status(HALTED, HALTED, 200000.0, "HALTED after presetn cleared ENABLE");
  endtask

  // Register file
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] mapped [NUM_TAPS + 11];
    int count;
    bit is_mapped;
    transfer_t burst [$];
    power_on();

    // Reset values
    expect_register(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_register(ADDR_STEP, 32'h2, "STEP reset value");
    expect_register(ADDR_EPOCH_LEN, 32'h8, "EPOCH_LEN reset value");
    expect_register(ADDR_LAMBDA, 32'(DEFAULT_LAMBDA), "LAMBDA reset value");
    expect_register(ADDR_STATUS, HALTED, "STATUS reset value");
    expect_register(ADDR_ARRIVED, 32'h0, "WINDOWS_ARRIVED reset value");
    expect_register(ADDR_ACCEPTED, 32'h0, "WINDOWS_ACCEPTED reset value");
    expect_register(ADDR_DROPPED, 32'h0, "WINDOWS_DROPPED reset value");
    expect_register(ADDR_EXTENDED, 32'h0, "EPOCHS_EXTENDED reset value");
    expect_register(ADDR_TAP_UPDATES, 32'h0, "TAP_UPDATES reset value");
    expect_register(ADDR_INFO, 32'(NUM_TAPS), "INFO");
    for (int k = 0; k < NUM_TAPS; k++)
      expect_register(ADDR_TAP + 12'(4 * k), (k == CENTRE) ? 32'(UNIT_TAP) : 32'h0, $sformatf("TAP[%0d] reset value", k));

    // Fields take all ones and ignore the rest
    write_register(ADDR_STEP, 32'hFFFF_FFFF);
    expect_register(ADDR_STEP, 32'hF, "STEP written with all ones");
    write_register(ADDR_LAMBDA, 32'hFFFF_FFFF);
    expect_register(ADDR_LAMBDA, 32'hFFFF, "LAMBDA written with all ones");
    write_register(ADDR_EPOCH_LEN, 32'h0000_07FF);
    expect_register(ADDR_EPOCH_LEN, 32'd1024, "EPOCH_LEN written with 2047");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writes elsewhere");
    write_register(ADDR_STEP, 32'h5);
    expect_register(ADDR_STEP, 32'h5, "STEP written with 5");
    write_register(ADDR_STEP, 32'hA);
    expect_register(ADDR_STEP, 32'hA, "STEP written with 10");
    write_register(ADDR_LAMBDA, 32'h5A5A);
    expect_register(ADDR_LAMBDA, 32'h5A5A, "LAMBDA written with 0x5A5A");
    write_register(ADDR_LAMBDA, 32'hA5A5);
    expect_register(ADDR_LAMBDA, 32'hA5A5, "LAMBDA written with 0xA5A5");

    // EPOCH_LEN clamping
    write_register(ADDR_EPOCH_LEN, 32'd0);
    expect_register(ADDR_EPOCH_LEN, 32'd1, "EPOCH_LEN written with 0");
    write_register(ADDR_EPOCH_LEN, 32'd1025);
    expect_register(ADDR_EPOCH_LEN, 32'd1024, "EPOCH_LEN written with 1025");
    write_register(ADDR_EPOCH_LEN, 32'd1024);
    expect_register(ADDR_EPOCH_LEN, 32'd1024, "EPOCH_LEN written with 1024");
    write_register(ADDR_EPOCH_LEN, 32'd1023);
    expect_register(ADDR_EPOCH_LEN, 32'd1023, "EPOCH_LEN written with 1023");
    write_register(ADDR_EPOCH_LEN, 32'd1);
    expect_register(ADDR_EPOCH_LEN, 32'd1, "EPOCH_LEN written with 1");
    write_register(ADDR_EPOCH_LEN, 32'd682);
    expect_register(ADDR_EPOCH_LEN, 32'd682, "EPOCH_LEN written with 682");
    write_register(ADDR_EPOCH_LEN, 32'd341);
    expect_register(ADDR_EPOCH_LEN, 32'd341, "EPOCH_LEN written with 341");

    // Byte strobes
    write_register(ADDR_LAMBDA, 32'h0);
    write_strobed(ADDR_LAMBDA, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDR_LAMBDA, 32'h00FF, "LAMBDA after a write of byte 0");
    write_strobed(ADDR_LAMBDA, 32'h0000_1200, 4'b0010);
    expect_register(ADDR_LAMBDA, 32'h12FF, "LAMBDA after a write of byte 1");
    write_strobed(ADDR_LAMBDA, 32'hFFFF_0000, 4'b1100);
    expect_register(ADDR_LAMBDA, 32'h12FF, "LAMBDA after a write of bytes 2 and 3");
    write_strobed(ADDR_LAMBDA, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_LAMBDA, 32'h12FF, "LAMBDA after a write with no strobe");
    write_strobed(ADDR_STEP, 32'h0000_0707, 4'b0010);
    expect_register(ADDR_STEP, 32'hA, "STEP after a write of byte 1");
    write_strobed(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a write of bytes 1 to 3");
    write_register(ADDR_EPOCH_LEN, 32'd3);
    write_strobed(ADDR_EPOCH_LEN, 32'h0000_00FF, 4'b0001);
    expect_register(ADDR_EPOCH_LEN, 32'd255, "EPOCH_LEN after a write of byte 0");
    write_strobed(ADDR_EPOCH_LEN, 32'h0000_0200, 4'b0010);
    expect_register(ADDR_EPOCH_LEN, 32'h2FF, "EPOCH_LEN after a write of byte 1");
    write_strobed(ADDR_EPOCH_LEN, 32'h0000_0400, 4'b0010);
    expect_register(ADDR_EPOCH_LEN, 32'd1024, "EPOCH_LEN after a write of byte 1 past 1024");

    // The clamp acts on the field alone
    write_register(ADDR_EPOCH_LEN, 32'd8);
    write_register(ADDR_EPOCH_LEN, 32'h0001_0008);
    expect_register(ADDR_EPOCH_LEN, 32'd8, "EPOCH_LEN written with 0x0001_0008");
    write_strobed(ADDR_EPOCH_LEN, 32'h1234_0000, 4'b1100);
    expect_register(ADDR_EPOCH_LEN, 32'd8, "EPOCH_LEN after a write of bytes 2 and 3 only");
    write_strobed(ADDR_EPOCH_LEN, 32'h0000_0808, 4'b0010);
    expect_register(ADDR_EPOCH_LEN, 32'd8, "EPOCH_LEN after a write of byte 1 with 0x08");

    // Errors change nothing
    write_register(ADDR_STEP, 32'h3);
    write_register(ADDR_EPOCH_LEN, 32'd5);
    write_register(ADDR_LAMBDA, 32'h0321);
    expect_error(1'b1, ADDR_CTRL + 12'h1, 32'hFFFF_FFFF, "misaligned write");
    expect_error(1'b1, ADDR_STEP + 12'h2, 32'hFFFF_FFFF, "misaligned write");
    expect_error(1'b1, ADDR_LAMBDA + 12'h3, 32'hFFFF_FFFF, "misaligned write");
    expect_error(1'b0, ADDR_CTRL + 12'h1, 32'h0, "misaligned read");
    expect_error(1'b0, ADDR_STATUS + 12'h2, 32'h0, "misaligned read");
    expect_error(1'b0, ADDR_TAP + 12'h3, 32'h0, "misaligned read");
    expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_ARRIVED, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_ACCEPTED, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_DROPPED, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_EXTENDED, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_TAP_UPDATES, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_INFO, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_TAP, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, ADDR_TAP + 12'(4 * CENTRE), 32'h0, "read-only write");
    expect_error(1'b1, ADDR_TAP + 12'h3C, 32'hFFFF_FFFF, "read-only write");
    expect_error(1'b1, 12'h02C, 32'hFFFF_FFFF, "unmapped write");
    expect_error(1'b1, 12'h800, 32'hFFFF_FFFF, "unmapped write");
    expect_error(1'b1, 12'h140, 32'hFFFF_FFFF, "unmapped write");

    // Every single-bit alias of a mapped address above bit 1 is unmapped or another register.
    for (int k = 0; k < 11; k++) mapped[k] = 12'(4 * k);
    for (int k = 0; k < NUM_TAPS; k++) mapped[11 + k] = ADDR_TAP + 12'(4 * k);
    count = 11 + NUM_TAPS;
    for (int m = 0; m < count; m++) begin
      for (int b = 2; b < 12; b++) begin
        address = mapped[m] ^ (12'h1 << b);
        is_mapped = 1'b0;
        for (int n = 0; n < count; n++) if (mapped[n] == address) is_mapped = 1'b1;
        if (!is_mapped) begin
          expect_error(1'b0, address, 32'h0, "unmapped read");
          if (m < 4) expect_error(1'b1, address, 32'hFFFF_FFFF, "unmapped write");
        end
      end
    end
    expect_register(ADDR_CTRL, 32'h0, "CTRL after failed writes");
    expect_register(ADDR_STEP, 32'h3, "STEP after failed writes");
    expect_register(ADDR_EPOCH_LEN, 32'd5, "EPOCH_LEN after failed writes");
    expect_register(ADDR_LAMBDA, 32'h0321, "LAMBDA after failed writes");
    expect_register(ADDR_STATUS, HALTED, "STATUS after failed writes");
    expect_register(ADDR_TAP_UPDATES, 32'h0, "TAP_UPDATES after failed writes");
    for (int k = 0; k < NUM_TAPS; k++)
      expect_register(ADDR_TAP + 12'(4 * k), (k == CENTRE) ? 32'(UNIT_TAP) : 32'h0, $sformatf("TAP[%0d] after failed writes", k));

    // Back to back: writes read straight after, core-backed reads of different addresses in a
    // row, and errors between them
    burst.delete();
    burst.push_back('{1'b1, ADDR_STEP, 32'h9, 1'b0});
    burst.push_back('{1'b0, ADDR_STEP, 32'h9, 1'b0});
    burst.push_back('{1'b1, ADDR_LAMBDA, 32'h1357, 1'b0});
    burst.push_back('{1'b0, ADDR_TAP + 12'(4 * CENTRE), 32'(UNIT_TAP), 1'b0});
    burst.push_back('{1'b0, ADDR_TAP, 32'h0, 1'b0});
    burst.push_back('{1'b0, ADDR_STATUS, HALTED, 1'b0});
    burst.push_back('{1'b0, ADDR_LAMBDA, 32'h1357, 1'b0});
    burst.push_back('{1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1});
    burst.push_back('{1'b0, ADDR_INFO, 32'(NUM_TAPS), 1'b0});
    burst.push_back('{1'b0, 12'h02C, 32'h0, 1'b1});
    burst.push_back('{1'b1, ADDR_EPOCH_LEN, 32'h0, 1'b0});
    burst.push_back('{1'b0, ADDR_EPOCH_LEN, 32'h1, 1'b0});
    burst.push_back('{1'b0, ADDR_TAP_UPDATES, 32'h0, 1'b0});
    burst.push_back('{1'b1, ADDR_STEP + 12'h1, 32'hFFFF_FFFF, 1'b1});
    burst.push_back('{1'b0, ADDR_STEP, 32'h9, 1'b0});
    burst.push_back('{1'b0, ADDR_TAP + 12'(4 * (CENTRE - 1)), 32'h0, 1'b0});
    burst.push_back('{1'b0, ADDR_TAP + 12'(4 * CENTRE), 32'(UNIT_TAP), 1'b0});
    burst.push_back('{1'b0, ADDR_STATUS + 12'h2, 32'h0, 1'b1});
    burst.push_back('{1'b1, ADDR_STEP, 32'h3, 1'b0});
    burst.push_back('{1'b1, ADDR_EPOCH_LEN, 32'd5, 1'b0});
    burst.push_back('{1'b1, ADDR_LAMBDA, 32'h0321, 1'b0});
    burst.push_back('{1'b0, ADDR_CTRL, 32'h0, 1'b0});
    apb_back_to_back(burst);
    expect_register(ADDR_STEP, 32'h3, "STEP after the back-to-back transfers");
    expect_register(ADDR_EPOCH_LEN, 32'd5, "EPOCH_LEN after the back-to-back transfers");
    expect_register(ADDR_LAMBDA, 32'h0321, "LAMBDA after the back-to-back transfers");

    // ENABLE reaches the core, and the last of quick writes wins.
    write_register(ADDR_CTRL, 32'h1);
    wait_status(HALTED, 32'h0, 10000.0, "HALTED low after ENABLE set");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 10000.0, "HALTED after ENABLE cleared");
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    wait_status(HALTED, 32'h0, 10000.0, "HALTED low after quick writes ending with ENABLE set");
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h0);
    wait_status(HALTED, HALTED, 10000.0, "HALTED after quick writes ending with ENABLE clear");
    wait_core(500);
    expect_register(ADDR_STATUS, HALTED, "STATUS settled with ENABLE clear");

    // The FIR under unit taps, with no window possible while disabled
    check_fir_random(2000, 80);
    expect_register(ADDR_ARRIVED, 32'h0, "WINDOWS_ARRIVED after known symbols while disabled");
  endtask

  // Tap sets of the tests across a stopped stream
  typedef logic [NUM_TAPS-1:0][31:0] tap_set_t;

  function automatic tap_set_t pack_taps(logic [31:0] taps [NUM_TAPS]);
    tap_set_t set;
    for (int k = 0; k < NUM_TAPS; k++) set[k] = taps[k];
    return set;
  endfunction

  function automatic void unpack_taps(tap_set_t set, output logic [31:0] taps [NUM_TAPS]);
    for (int k = 0; k < NUM_TAPS; k++) taps[k] = set[k];
  endfunction

  task automatic wait_until_core(longint cycle);
    while (core_cycle < cycle) @(negedge clk_core);
  endtask

  // A core reset with the stream idle, so that what follows starts from the core's reset state.
  // ENABLE stays set, and the core takes it again.
  task automatic restart_core();
    stream_idle();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    monitor_blank = 1'b1;
    wait_core(10);
    rst_core_n = 1'b1;
    wait_core_readable(5000.0);
    set_unit_taps();
    monitor_blank = 1'b0;
    last_driven_sym = 1'b0;
    wait_status(HALTED, 32'h0, 20000.0, "HALTED low after the core reset with ENABLE set");
  endtask

  // Every recorded symbol is formed from one of the sets, and none from a set that an earlier
  // symbol has already left behind.
  task automatic check_set_order(string what, tap_set_t sets [3], string names [3], output int counts [3]);
    logic [31:0] taps [NUM_TAPS];
    bit fits [3];
    int current;
    int fitting;
    current = 0;
    for (int s = 0; s < 3; s++) counts[s] = 0;
    foreach (recorded[n]) begin
      for (int s = 0; s < 3; s++) begin
        unpack_taps(sets[s], taps);
        fits[s] = symbol_matches(recorded[n], taps);
      end
      fitting = -1;
      for (int s = current; s < 3 && fitting < 0; s++) if (fits[s]) fitting = s;
      if (fitting >= 0) begin
        current = fitting;
        counts[current]++;
      end else if (fits[0] || fits[1]) begin
        fail($sformatf("%s: the symbol completed at cycle %0d, (%0d, %0d), is formed from an earlier tap set after %s",
                       what, recorded[n].cycle, recorded[n].symbol_i, recorded[n].symbol_q, names[current]));
      end else begin
        fail($sformatf("%s: the symbol completed at cycle %0d, (%0d, %0d), is formed from none of %s, %s and %s",
                       what, recorded[n].cycle, recorded[n].symbol_i, recorded[n].symbol_q, names[0], names[1], names[2]));
      end
    end
    $display("%s: %0d symbols from %s, %0d from %s, %0d from %s", what, counts[0], names[0], counts[1], names[1],
             counts[2], names[2]);
  endtask

  // Symbols of the record that the later set forms and the earlier one does not, the first of
  // them giving the swap's cycle from the reference cycle on
  function automatic longint swap_cycle(tap_set_t earlier, tap_set_t later, longint reference);
    logic [31:0] earlier_taps [NUM_TAPS];
    logic [31:0] later_taps [NUM_TAPS];
    unpack_taps(earlier, earlier_taps);
    unpack_taps(later, later_taps);
    foreach (recorded[n])
      if (symbol_matches(recorded[n], later_taps) && !symbol_matches(recorded[n], earlier_taps)) return recorded[n].cycle - reference;
    return -1;
  endfunction

  // A second solve while the first one's swap waits for a symbol boundary. The solves take
  // silent windows at EPOCH_LEN 1 and STEP 1, so that each run of the same windows gives the
  // same sets at the same cycles. A first run on a running stream times the first solve's
  // swap. A second run adds a window in the first solve's inverse transform, whose pass then
  // waits behind the transform and closes the second epoch right after the first solve's
  // targets, and it times the second solve's swap. The later runs stop the stream mid-symbol
  // from the end of the second window, before the first solve's targets, to a few cycles
  // before the second solve's swap, so that the resume falls within the second solve's
  // targets in at least one of them.
  localparam int SWAP_KNOWN_SYMBOLS = 10;
  localparam int SECOND_WINDOW_BEFORE_SWAP = 1200;
  localparam int RESUMES = 4;

  task automatic test_swap_wait();
    tap_set_t sets [3];
    string names [3];
    int counts [3];
    int updates;
    longint first_window;
    longint second_window;
    longint second_offset;
    longint first_swap;
    longint second_swap;
    longint resume_cycle;
    int resume_before_swap;
    power_on();
    read_taps(updates);
    sets[0] = pack_taps(dut_taps);
    names = '{"the unit taps", "the first solve's taps", "the second solve's taps"};
    configure(1, 1, DEFAULT_LAMBDA, 1'b1);

    // The first solve on a running stream
    restart_core();
    stream_windows(SWAP_KNOWN_SYMBOLS);
    recorded.delete();
    record_symbols = 1'b1;
    send_window(core_cycle + 100, first_window);
    wait_tap_updates(1, 200000.0, updates);
    read_taps(updates);
    record_symbols = 1'b0;
    sets[1] = pack_taps(dut_taps);
    check(sets[1] != sets[0], "the first solve left the unit taps");
    first_swap = swap_cycle(sets[0], sets[1], first_window);
    check(first_swap > longint'(SECOND_WINDOW_BEFORE_SWAP), $sformatf("the first solve's swap came %0d cycles after its window", first_swap));

    // Both solves on a running stream
    restart_core();
    stream_windows(SWAP_KNOWN_SYMBOLS);
    recorded.delete();
    record_symbols = 1'b1;
    send_window(core_cycle + 100, first_window);
    send_window(first_window + first_swap - longint'(SECOND_WINDOW_BEFORE_SWAP), second_window);
    second_offset = second_window - first_window;
    wait_tap_updates(2, 300000.0, updates);
    read_taps(updates);
    record_symbols = 1'b0;
    sets[2] = pack_taps(dut_taps);
    check(updates == 2, $sformatf("TAP_UPDATES is %0d after two solves on a running stream, expected 2", updates));
    check(sets[2] != sets[1], "the second solve left the first solve's taps");
    check_set_order("running stream", sets, names, counts);
    check(swap_cycle(sets[0], sets[1], first_window) == first_swap, "the first solve's swap moved when a second window followed");
    second_swap = swap_cycle(sets[1], sets[2], first_window);
    $display("running stream: from the first window, first swap after %0d cycles, second window after %0d, second swap after %0d",
             first_swap, second_offset, second_swap);
    check(second_swap > first_swap, "no swap to the second solve's taps among the recorded symbols");

    // The same windows with the stream stopped
    for (int resume = 0; resume < RESUMES; resume++) begin
      resume_before_swap = 18 - 4 * resume;
      restart_core();
      stream_windows(SWAP_KNOWN_SYMBOLS);
      send_window(core_cycle + 100, first_window);
      send_window(first_window + second_offset, second_window);
      stop_stream_mid_symbol();
      check(core_cycle - first_window < first_swap - 100, "the stream stopped after the first solve's swap was due");
      resume_cycle = first_window + second_swap - longint'(resume_before_swap);
      wait_until_core(first_window + first_swap + 100);
      read_counter(ADDR_TAP_UPDATES, updates);
      check(updates == 0, $sformatf("TAP_UPDATES is %0d with the stream stopped mid-symbol, expected 0", updates));
      wait_until_core(resume_cycle);
      recorded.delete();
      record_symbols = 1'b1;
      stream_windows(SWAP_KNOWN_SYMBOLS);
      wait_core(3000);
      record_symbols = 1'b0;
      $display("stopped stream: stopped %0d cycles and resumed %0d cycles after the first window", second_window + 256 - first_window,
               resume_cycle - first_window);
      check_set_order($sformatf("resumed %0d cycles before the swap", resume_before_swap), sets, names, counts);
      check(counts[1] > 0, $sformatf("resumed %0d cycles before the swap: no symbol is formed from the first solve's taps", resume_before_swap));
      read_taps(updates);
      check(updates == 2, $sformatf("resumed %0d cycles before the swap: TAP_UPDATES is %0d, expected 2, one for each solve",
                                    resume_before_swap, updates));
      check(pack_taps(dut_taps) == sets[2], $sformatf("resumed %0d cycles before the swap: the taps are not the second solve's",
                                                      resume_before_swap));
    end
    disable_and_halt();
    stream_idle();
  endtask

  // Tap readback while a solve's targets load with the stream stopped mid-symbol. A read of
  // TAP_UPDATES, every tap and TAP_UPDATES again that finds the count unchanged returns the
  // whole set that the FIR applies, which is the unit set up to the first swap.
  localparam int READ_STOP_CYCLES = 12000;

  task automatic test_tap_read();
    logic [31:0] taps [NUM_TAPS];
    tap_set_t unit_set;
    tap_set_t solved_set;
    tap_set_t read_set;
    tap_set_t solved_reads [$];
    int count_before;
    int count_after;
    int reads;
    int updates;
    longint window;
    longint stop_cycle;
    longint stop_end;
    power_on();
    read_taps(updates);
    unit_set = pack_taps(dut_taps);
    configure(0, 1, DEFAULT_LAMBDA, 1'b1);
    stream_windows(SWAP_KNOWN_SYMBOLS);
    send_window(core_cycle + 100, window);
    wait_core(2000);
    stop_stream_mid_symbol();
    stop_cycle = core_cycle;

    // Reads back to back through the stop, then until the swap after the resume
    stop_end = stop_cycle + longint'(READ_STOP_CYCLES);
    reads = 0;
    count_before = 0;
    count_after = 0;
    while (count_after == 0 && core_cycle < stop_end + 100000) begin
      if (core_cycle >= stop_end && source == SOURCE_IDLE) stream_windows(SWAP_KNOWN_SYMBOLS);
      read_counter(ADDR_TAP_UPDATES, count_before);
      for (int k = 0; k < NUM_TAPS; k++) read_register(ADDR_TAP + 12'(4 * k), taps[k]);
      read_counter(ADDR_TAP_UPDATES, count_after);
      reads++;
      read_set = pack_taps(taps);
      if (core_cycle < stop_end && count_after != 0)
        fail($sformatf("TAP_UPDATES is %0d %0d cycles into a stop mid-symbol, expected 0", count_after, core_cycle - stop_cycle));
      if (count_before == 0 && count_after == 0 && read_set != unit_set) begin
        for (int k = 0; k < NUM_TAPS; k++) begin
          if (read_set[k] != unit_set[k]) begin
            fail($sformatf("taps read with TAP_UPDATES 0 before and after, %0d cycles after the stop began: TAP[%0d] reads 0x%08h, the unit set holds 0x%08h",
                           core_cycle - stop_cycle, k, read_set[k], unit_set[k]));
            break;
          end
        end
      end
      if (count_before == 1 && count_after == 1) solved_reads.push_back(read_set);
    end
    $display("%0d tap readbacks, %0d cycles of stop", reads, READ_STOP_CYCLES);
    check(count_after == 1, $sformatf("TAP_UPDATES is %0d after the resume, expected 1", count_after));

    // The set read while halted is whole.
    disable_and_halt();
    read_taps(updates);
    solved_set = pack_taps(dut_taps);
    check(solved_set != unit_set, "the solve left the unit taps");
    foreach (solved_reads[n])
      check(solved_reads[n] == solved_set, $sformatf("taps read with TAP_UPDATES 1 before and after differ from the set read when halted"));
    stream_idle();
  endtask

  // Adaptation enabled inside a known run. The window opens at the first smp_sym sample that the
  // core takes with adaptation enabled, whether ENABLE is written during the run or the core
  // leaves a reset during it with ENABLE set. The write and the release are swept over the run,
  // so that they meet both samples of a pair at the core.
  localparam int ENABLE_RUN_SPACING = 3000;
  localparam int ENABLE_RUN_SYMBOLS = 300;
  localparam int ENABLE_OFFSETS = 8;

  task automatic wait_run_start();
    longint start;
    start = run_start_cycle;
    while (run_start_cycle == start) @(negedge clk_core);
  endtask

  task automatic test_enable_in_run();
    int arrived_before;
    int arrived_after;
    int misses;
    longint offset;
    power_on();
    configure(0, 1024, DEFAULT_LAMBDA, 1'b0);
    stream_runs(ENABLE_RUN_SPACING, ENABLE_RUN_SYMBOLS, 1'b0);

    // ENABLE written inside the run
    misses = 0;
    for (int k = 0; k < ENABLE_OFFSETS; k++) begin
      read_counter(ADDR_ARRIVED, arrived_before);
      wait_run_start();
      wait_until_core(run_start_cycle + longint'(100 + 37 * k));
      write_register(ADDR_CTRL, 32'h1);
      offset = core_cycle - run_start_cycle;
      wait_until_core(run_start_cycle + longint'(2 * ENABLE_RUN_SYMBOLS + 300));
      read_counter(ADDR_ARRIVED, arrived_after);
      if (arrived_after != arrived_before + 1) misses++;
      check(arrived_after == arrived_before + 1, $sformatf("ENABLE written %0d cycles into a known run: WINDOWS_ARRIVED rose by %0d, expected 1",
                                           offset, arrived_after - arrived_before));
      disable_and_halt();
    end
    $display("ENABLE written inside a known run at %0d offsets: %0d without one arrival", ENABLE_OFFSETS, misses);

    // rst_core_n released inside the run with ENABLE set
    write_register(ADDR_CTRL, 32'h1);
    misses = 0;
    for (int k = 0; k < ENABLE_OFFSETS; k++) begin
      wait_run_start();
      wait_until_core(run_start_cycle + longint'(50 + 5 * k));
      rst_core_n = 1'b0;
      monitor_blank = 1'b1;
      wait_core(4);
      monitor_blank = 1'b0;
      rst_core_n = 1'b1;
      offset = core_cycle - run_start_cycle;
      wait_until_core(run_start_cycle + longint'(2 * ENABLE_RUN_SYMBOLS + 300));
      wait_core_readable(5000.0);
      read_counter(ADDR_ARRIVED, arrived_after);
      if (arrived_after != 1) misses++;
      check(arrived_after == 1, $sformatf("rst_core_n released %0d cycles into a known run with ENABLE set: WINDOWS_ARRIVED is %0d, expected 1",
                                  offset, arrived_after));
    end
    $display("core reset released inside a known run at %0d offsets: %0d without one arrival", ENABLE_OFFSETS, misses);
    disable_and_halt();
    stream_idle();
  endtask

  // A write to EPOCH_LEN mid-epoch restarts the open epoch
  task automatic test_epoch_restart();
    localparam int LENGTH = 5;
    int accepted;
    int accepted_at_write;
    int updates;
    logic [31:0] status;
    real deadline;
    load_case("workload");
    power_on();
    configure(0, LENGTH, DEFAULT_LAMBDA, 1'b1);
    stream_case();

    // No solve in the first four windows of an epoch of five
    deadline = $realtime + 1.0e6;
    forever begin
      read_status(status);
      read_counter(ADDR_TAP_UPDATES, updates);
      read_counter(ADDR_ACCEPTED, accepted);
      if ((status & SOLVER_BUSY) != 0 || updates > 0) fail($sformatf("solver started after %0d windows of an epoch of %0d", accepted, LENGTH));
      if (accepted >= 4) break;
      if ($realtime > deadline) begin
        fail("too few windows accepted");
        break;
      end
    end
    accepted_at_write = accepted;
    write_register(ADDR_EPOCH_LEN, 32'(LENGTH));

    // At most two windows accepted before the write can still start their pass, so the
    // restarted epoch cannot close before window accepted_at_write + LENGTH - 2. Without
    // the restart it would close after window LENGTH.
    deadline = $realtime + 1.0e6;
    forever begin
      read_status(status);
      read_counter(ADDR_TAP_UPDATES, updates);
      read_counter(ADDR_ACCEPTED, accepted);
      if ((status & SOLVER_BUSY) != 0 || updates > 0) break;
      if ($realtime > deadline) begin
        fail("no solve after the restarted epoch");
        break;
      end
    end
    $display("EPOCH_LEN written after %0d windows; the solver started after %0d", accepted_at_write, accepted);
    check(accepted >= accepted_at_write + LENGTH - 2, "the epoch was not restarted by the write to EPOCH_LEN");
    epoch_restart_in_pass();
  endtask

  // EPOCH_LEN written while a window is in its cross-spectrum pass. That window completes, and
  // the next one to start its pass is the first of the new epoch, so the solve follows the
  // pass of the window LENGTH runs later. Runs come far enough apart that one window at a time
  // is in flight and each is accepted as its run starts.
  task automatic epoch_restart_in_pass();
    localparam int LENGTH = 2;
    localparam int SPACING = 4000;
    logic [31:0] status;
    bit pending_seen;
    longint run_start;
    longint pass_end;
    int accepted;
    int accepted_in_pass;
    real deadline;
    disable_and_halt();
    stream_idle();
    write_register(ADDR_EPOCH_LEN, 32'd1024);
    write_register(ADDR_CTRL, 32'h1);
    stream_runs(SPACING, 8, 1'b0);
    read_counter(ADDR_ACCEPTED, accepted);
    wait_accepted(accepted + 2, 4.0 * real'(SPACING) * core_period_ns, accepted);

    // WINDOW_PENDING falls when the window's pass ends, which times the pass from its run start.
    pending_seen = 1'b0;
    deadline = $realtime + 2.0 * real'(SPACING) * core_period_ns;
    forever begin
      run_start = run_start_cycle;
      read_status(status);
      if ((status & WINDOW_PENDING) != 0) pending_seen = 1'b1;
      else if (pending_seen) break;
      if ($realtime > deadline) begin
        fail("WINDOW_PENDING did not fall after a window was captured");
        break;
      end
    end
    pass_end = core_cycle - run_start;
    check(pass_end < longint'(SPACING), $sformatf("a window's pass ended %0d cycles after its run started", pass_end));

    // The write lands in the middle of the next window's pass, which takes about 512 cycles.
    run_start = run_start_cycle;
    while (run_start_cycle == run_start) @(negedge clk_core);
    run_start = run_start_cycle;
    wait_core(300);
    read_counter(ADDR_ACCEPTED, accepted_in_pass);
    while (core_cycle < run_start + pass_end - 300) @(negedge clk_core);
    write_register(ADDR_EPOCH_LEN, 32'(LENGTH));

    deadline = $realtime + real'((LENGTH + 2) * SPACING) * core_period_ns;
    forever begin
      read_status(status);
      read_counter(ADDR_ACCEPTED, accepted);
      if ((status & SOLVER_BUSY) != 0) break;
      if ($realtime > deadline) begin
        fail("no solve after EPOCH_LEN was written during a pass");
        break;
      end
    end
    $display("EPOCH_LEN %0d written %0d cycles after the start of window %0d, whose pass ends about %0d cycles after it; the solver started after window %0d",
             LENGTH, pass_end - 300, accepted_in_pass, pass_end, accepted);
    check(accepted == accepted_in_pass + LENGTH,
          $sformatf("EPOCH_LEN written during the pass of window %0d: the solve followed window %0d, expected %0d",
                    accepted_in_pass, accepted, accepted_in_pass + LENGTH));
    disable_and_halt();
    stream_idle();
  endtask

  //---------------------------------------------------------------------------------------------
  // Main
  //---------------------------------------------------------------------------------------------

  real watchdog_ns = 0.0;

  initial begin
    set_unit_taps();
    clear_history();
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    case (test_name)
      "workload": watchdog_ns = 2.0e6;
      "swapwait": watchdog_ns = 2.0e6;
      "tapread", "enablerun": watchdog_ns = 1.0e6;
      "fir", "offset", "windows", "flat", "corereset", "apbreset": watchdog_ns = 1.5e6;
      "epochlen": watchdog_ns = 4.5e6;
      "enable": watchdog_ns = 3.0e6;
      "apbstart", "registers": watchdog_ns = 0.3e6;
      default: begin
        fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    $display("test %s, clk_core period %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": test_workload();
      "fir": test_fir();
      "offset": test_converge("offset", 4);
      "flat": test_flat();
      "windows": test_windows();
      // The bench may list twelve runs in every revision, so the runs across a
      // stopped stream and inside a known run follow two of the listed ones.
      "enable": begin
        test_enable();
        next_test();
        test_enable_in_run();
      end
      "corereset": test_core_reset();
      "apbreset": test_apb_reset();
      "swapwait": test_swap_wait();
      "tapread": test_tap_read();
      "enablerun": test_enable_in_run();
      "apbstart": test_apb_start();
      "registers": test_registers();
      "epochlen": begin
        test_epoch_restart();
        next_test();
        test_swap_wait();
        next_test();
        test_tap_read();
      end
      default: ;
    endcase
    wait_core(20);
    finish_bench();
  end

endmodule
