// Rumilly-EQ, adaptive group-delay and amplitude-ripple equalizer.
//
// The FIR runs every cycle on the registered sample bus. Capture, the shared
// butterfly, the FFT, the accumulator and the solver estimate the channel over
// epochs of known-symbol windows, and the tap loop moves the FIR's taps toward
// each new solution. The APB registers on pclk reach the core through the
// crossings in eq_apb_regs.
module rumilly_eq #(
  parameter int NUM_TAPS = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic        smp_sym,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_known,
  input  logic [1:0]  smp_ref,
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched after synthesis, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Internal resets
  logic core_rst_n;
  logic apb_rst_n;

  // Registered sample bus
  logic       sample_valid;
  logic       sample_sym;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic       sample_known;
  logic [1:0] sample_ref;

  // Configuration and status
  logic        cfg_enable;
  logic [3:0]  cfg_step;
  logic [10:0] cfg_epoch_len;
  logic [15:0] cfg_lambda;
  logic        cfg_restart;
  logic        status_halted;
  logic        status_solver_busy;
  logic        status_window_pending;
  logic [15:0] windows_arrived;
  logic [15:0] windows_accepted;
  logic [15:0] windows_dropped;
  logic [15:0] epochs_extended;
  logic [15:0] tap_updates;
  logic [4:0]  tap_index;
  logic [15:0] tap_i;
  logic [15:0] tap_q;

  // Tap loop and FIR
  logic        load_valid;
  logic [4:0]  load_index;
  logic [15:0] load_i;
  logic [15:0] load_q;
  logic        swap_request;
  logic        swap_done;
  logic        tap_loop_busy;
  logic        tap_update_done;

  // Solver targets
  logic        target_valid;
  logic [4:0]  target_index;
  logic [15:0] target_i;
  logic [15:0] target_q;
  logic [3:0]  solver_step_out;

  // Capture
  logic        window_arrived;
  logic        window_accepted;
  logic        window_dropped;
  logic [1:0]  capture_ready;
  logic [1:0]  capture_release;
  logic        capture_read_valid;
  logic        capture_read_buffer;
  logic        capture_read_reference;
  logic [7:0]  capture_read_address_a;
  logic [7:0]  capture_read_address_b;
  logic        capture_read_data_valid;
  logic [15:0] capture_read_a_re;
  logic [15:0] capture_read_a_im;
  logic [15:0] capture_read_b_re;
  logic [15:0] capture_read_b_im;
  logic        capture_busy;

  // Schedule controls
  logic        flush;
  logic        cancel;
  logic        bank;
  logic        first_window;
  logic        solver_start;
  logic [15:0] solver_lambda;
  logic [3:0]  solver_step;
  logic        solver_busy;
  logic        pass_start;
  logic        pass_done;
  logic        fft_busy;
  logic        accumulator_idle;

  // Accumulate bus
  logic        accumulate_valid;
  logic        accumulate_power;
  logic [7:0]  accumulate_bin;
  logic [31:0] accumulate_re;
  logic [31:0] accumulate_im;

  // Solver reads of the closed bank
  logic        accumulator_read_valid;
  logic [7:0]  accumulator_read_bin;
  logic        accumulator_read_data_valid;
  logic [31:0] accumulator_read_c_re;
  logic [31:0] accumulator_read_c_im;
  logic [31:0] accumulator_read_p;

  // Twiddle port for the solver
  logic [6:0]  twiddle_index;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  // Butterfly requests from the FFT
  logic        fft_butterfly_request;
  logic        fft_butterfly_grant;
  logic        fft_butterfly_valid;
  logic        fft_butterfly_product;
  logic [15:0] fft_butterfly_tag;
  logic [23:0] fft_butterfly_a_re;
  logic [23:0] fft_butterfly_a_im;
  logic [23:0] fft_butterfly_b_re;
  logic [23:0] fft_butterfly_b_im;
  logic [15:0] fft_butterfly_w_re;
  logic [15:0] fft_butterfly_w_im;

  // Butterfly requests from the solver
  logic        solver_butterfly_request;
  logic        solver_butterfly_grant;
  logic        solver_butterfly_valid;
  logic        solver_butterfly_product;
  logic [15:0] solver_butterfly_tag;
  logic [23:0] solver_butterfly_a_re;
  logic [23:0] solver_butterfly_a_im;
  logic [23:0] solver_butterfly_b_re;
  logic [23:0] solver_butterfly_b_im;
  logic [15:0] solver_butterfly_w_re;
  logic [15:0] solver_butterfly_w_im;

  // Butterfly input, selected by the schedule
  logic        butterfly_valid;
  logic        butterfly_product;
  logic [15:0] butterfly_tag;
  logic [23:0] butterfly_a_re;
  logic [23:0] butterfly_a_im;
  logic [23:0] butterfly_b_re;
  logic [23:0] butterfly_b_im;
  logic [15:0] butterfly_w_re;
  logic [15:0] butterfly_w_im;

  // Butterfly output, seen by both users
  logic        butterfly_out_valid;
  logic [15:0] butterfly_out_tag;
  logic [23:0] butterfly_sum_re;
  logic [23:0] butterfly_sum_im;
  logic [23:0] butterfly_diff_re;
  logic [23:0] butterfly_diff_im;
  logic [40:0] butterfly_product_re;
  logic [40:0] butterfly_product_im;

  // Capture memories
  logic        cap0_a_enable;
  logic        cap0_a_write;
  logic [7:0]  cap0_a_address;
  logic [31:0] cap0_a_write_data;
  logic [31:0] cap0_a_read_data;
  logic        cap0_b_enable;
  logic        cap0_b_write;
  logic [7:0]  cap0_b_address;
  logic [31:0] cap0_b_write_data;
  logic [31:0] cap0_b_read_data;
  logic        cap1_a_enable;
  logic        cap1_a_write;
  logic [7:0]  cap1_a_address;
  logic [31:0] cap1_a_write_data;
  logic [31:0] cap1_a_read_data;
  logic        cap1_b_enable;
  logic        cap1_b_write;
  logic [7:0]  cap1_b_address;
  logic [31:0] cap1_b_write_data;
  logic [31:0] cap1_b_read_data;

  // FFT working memories
  logic        rx0_a_enable;
  logic        rx0_a_write;
  logic [7:0]  rx0_a_address;
  logic [31:0] rx0_a_write_data;
  logic [31:0] rx0_a_read_data;
  logic        rx0_b_enable;
  logic        rx0_b_write;
  logic [7:0]  rx0_b_address;
  logic [31:0] rx0_b_write_data;
  logic [31:0] rx0_b_read_data;
  logic        rx1_a_enable;
  logic        rx1_a_write;
  logic [7:0]  rx1_a_address;
  logic [31:0] rx1_a_write_data;
  logic [31:0] rx1_a_read_data;
  logic        rx1_b_enable;
  logic        rx1_b_write;
  logic [7:0]  rx1_b_address;
  logic [31:0] rx1_b_write_data;
  logic [31:0] rx1_b_read_data;
  logic        ref0_a_enable;
  logic        ref0_a_write;
  logic [7:0]  ref0_a_address;
  logic [31:0] ref0_a_write_data;
  logic [31:0] ref0_a_read_data;
  logic        ref0_b_enable;
  logic        ref0_b_write;
  logic [7:0]  ref0_b_address;
  logic [31:0] ref0_b_write_data;
  logic [31:0] ref0_b_read_data;
  logic        ref1_a_enable;
  logic        ref1_a_write;
  logic [7:0]  ref1_a_address;
  logic [31:0] ref1_a_write_data;
  logic [31:0] ref1_a_read_data;
  logic        ref1_b_enable;
  logic        ref1_b_write;
  logic [7:0]  ref1_b_address;
  logic [31:0] ref1_b_write_data;
  logic [31:0] ref1_b_read_data;

  // Accumulator memories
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

  // Solver memories
  logic        h_enable;
  logic        h_write;
  logic [7:0]  h_address;
  logic [47:0] h_write_data;
  logic [47:0] h_read_data;
  logic        g_enable;
  logic        g_write;
  logic [7:0]  g_address;
  logic [47:0] g_write_data;
  logic [47:0] g_read_data;

  // Resets
  eq_reset_sync #(
    .STRETCH_CYCLES(16)
  ) u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_rst_n)
  );

  eq_reset_sync #(
    .STRETCH_CYCLES(4)
  ) u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset_n_out(apb_rst_n)
  );

  // Sample bus input flops
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_sym <= 1'b0;
      sample_known <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_sym <= smp_sym;
      sample_known <= smp_known;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
    sample_ref <= smp_ref;
  end

  assign scan_out = 8'd0;

  // FIR
  eq_fir #(
    .NUM_TAPS(NUM_TAPS)
  ) u_fir (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (sample_valid),
    .in_sym      (sample_sym),
    .in_i        (sample_i),
    .in_q        (sample_q),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_i      (load_i),
    .load_q      (load_q),
    .swap_request(swap_request),
    .swap_done   (swap_done),
    .read_index  (tap_index),
    .read_i      (tap_i),
    .read_q      (tap_q),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q)
  );

  // Tap loop
  eq_tap_loop #(
    .NUM_TAPS(NUM_TAPS)
  ) u_tap_loop (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .target_valid(target_valid),
    .target_index(target_index),
    .target_i    (target_i),
    .target_q    (target_q),
    .step        (solver_step_out),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_i      (load_i),
    .load_q      (load_q),
    .swap_request(swap_request),
    .swap_done   (swap_done),
    .busy        (tap_loop_busy),
    .update_done (tap_update_done)
  );

  // Capture
  eq_capture u_capture (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .in_valid         (sample_valid),
    .in_sym           (sample_sym),
    .in_i             (sample_i),
    .in_q             (sample_q),
    .in_known         (sample_known),
    .in_ref           (sample_ref),
    .enable           (cfg_enable),
    .flush            (flush),
    .window_arrived   (window_arrived),
    .window_accepted  (window_accepted),
    .window_dropped   (window_dropped),
    .ready            (capture_ready),
    .release_buffer   (capture_release),
    .read_valid       (capture_read_valid),
    .read_buffer      (capture_read_buffer),
    .read_reference   (capture_read_reference),
    .read_address_a   (capture_read_address_a),
    .read_address_b   (capture_read_address_b),
    .read_data_valid  (capture_read_data_valid),
    .read_a_re        (capture_read_a_re),
    .read_a_im        (capture_read_a_im),
    .read_b_re        (capture_read_b_re),
    .read_b_im        (capture_read_b_im),
    .busy             (capture_busy),
    .cap0_a_enable    (cap0_a_enable),
    .cap0_a_write     (cap0_a_write),
    .cap0_a_address   (cap0_a_address),
    .cap0_a_write_data(cap0_a_write_data),
    .cap0_a_read_data (cap0_a_read_data),
    .cap0_b_enable    (cap0_b_enable),
    .cap0_b_write     (cap0_b_write),
    .cap0_b_address   (cap0_b_address),
    .cap0_b_write_data(cap0_b_write_data),
    .cap0_b_read_data (cap0_b_read_data),
    .cap1_a_enable    (cap1_a_enable),
    .cap1_a_write     (cap1_a_write),
    .cap1_a_address   (cap1_a_address),
    .cap1_a_write_data(cap1_a_write_data),
    .cap1_a_read_data (cap1_a_read_data),
    .cap1_b_enable    (cap1_b_enable),
    .cap1_b_write     (cap1_b_write),
    .cap1_b_address   (cap1_b_address),
    .cap1_b_write_data(cap1_b_write_data),
    .cap1_b_read_data (cap1_b_read_data)
  );

  // Shared butterfly
  eq_butterfly u_butterfly (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (butterfly_valid),
    .in_product(butterfly_product),
    .in_tag    (butterfly_tag),
    .a_re      (butterfly_a_re),
    .a_im      (butterfly_a_im),
    .b_re      (butterfly_b_re),
    .b_im      (butterfly_b_im),
    .w_re      (butterfly_w_re),
    .w_im      (butterfly_w_im),
    .out_valid (butterfly_out_valid),
    .out_tag   (butterfly_out_tag),
    .sum_re    (butterfly_sum_re),
    .sum_im    (butterfly_sum_im),
    .diff_re   (butterfly_diff_re),
    .diff_im   (butterfly_diff_im),
    .product_re(butterfly_product_re),
    .product_im(butterfly_product_im)
  );

  // Forward transforms and cross-spectrum
  eq_fft u_fft (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .cancel                 (cancel),
    .capture_ready          (capture_ready),
    .capture_release        (capture_release),
    .capture_read_valid     (capture_read_valid),
    .capture_read_buffer    (capture_read_buffer),
    .capture_read_reference (capture_read_reference),
    .capture_read_address_a (capture_read_address_a),
    .capture_read_address_b (capture_read_address_b),
    .capture_read_data_valid(capture_read_data_valid),
    .capture_read_a_re      (capture_read_a_re),
    .capture_read_a_im      (capture_read_a_im),
    .capture_read_b_re      (capture_read_b_re),
    .capture_read_b_im      (capture_read_b_im),
    .butterfly_request      (fft_butterfly_request),
    .butterfly_grant        (fft_butterfly_grant),
    .butterfly_valid        (fft_butterfly_valid),
    .butterfly_product      (fft_butterfly_product),
    .butterfly_tag          (fft_butterfly_tag),
    .butterfly_a_re         (fft_butterfly_a_re),
    .butterfly_a_im         (fft_butterfly_a_im),
    .butterfly_b_re         (fft_butterfly_b_re),
    .butterfly_b_im         (fft_butterfly_b_im),
    .butterfly_w_re         (fft_butterfly_w_re),
    .butterfly_w_im         (fft_butterfly_w_im),
    .butterfly_out_valid    (butterfly_out_valid),
    .butterfly_out_tag      (butterfly_out_tag),
    .butterfly_sum_re       (butterfly_sum_re),
    .butterfly_sum_im       (butterfly_sum_im),
    .butterfly_diff_re      (butterfly_diff_re),
    .butterfly_diff_im      (butterfly_diff_im),
    .butterfly_product_re   (butterfly_product_re),
    .butterfly_product_im   (butterfly_product_im),
    .accumulate_valid       (accumulate_valid),
    .accumulate_power       (accumulate_power),
    .accumulate_bin         (accumulate_bin),
    .accumulate_re          (accumulate_re),
    .accumulate_im          (accumulate_im),
    .pass_start             (pass_start),
    .pass_done              (pass_done),
    .busy                   (fft_busy),
    .twiddle_index          (twiddle_index),
    .twiddle_re             (twiddle_re),
    .twiddle_im             (twiddle_im),
    .rx0_a_enable           (rx0_a_enable),
    .rx0_a_write            (rx0_a_write),
    .rx0_a_address          (rx0_a_address),
    .rx0_a_write_data       (rx0_a_write_data),
    .rx0_a_read_data        (rx0_a_read_data),
    .rx0_b_enable           (rx0_b_enable),
    .rx0_b_write            (rx0_b_write),
    .rx0_b_address          (rx0_b_address),
    .rx0_b_write_data       (rx0_b_write_data),
    .rx0_b_read_data        (rx0_b_read_data),
    .rx1_a_enable           (rx1_a_enable),
    .rx1_a_write            (rx1_a_write),
    .rx1_a_address          (rx1_a_address),
    .rx1_a_write_data       (rx1_a_write_data),
    .rx1_a_read_data        (rx1_a_read_data),
    .rx1_b_enable           (rx1_b_enable),
    .rx1_b_write            (rx1_b_write),
    .rx1_b_address          (rx1_b_address),
    .rx1_b_write_data       (rx1_b_write_data),
    .rx1_b_read_data        (rx1_b_read_data),
    .ref0_a_enable          (ref0_a_enable),
    .ref0_a_write           (ref0_a_write),
    .ref0_a_address         (ref0_a_address),
    .ref0_a_write_data      (ref0_a_write_data),
    .ref0_a_read_data       (ref0_a_read_data),
    .ref0_b_enable          (ref0_b_enable),
    .ref0_b_write           (ref0_b_write),
    .ref0_b_address         (ref0_b_address),
    .ref0_b_write_data      (ref0_b_write_data),
    .ref0_b_read_data       (ref0_b_read_data),
    .ref1_a_enable          (ref1_a_enable),
    .ref1_a_write           (ref1_a_write),
    .ref1_a_address         (ref1_a_address),
    .ref1_a_write_data      (ref1_a_write_data),
    .ref1_a_read_data       (ref1_a_read_data),
    .ref1_b_enable          (ref1_b_enable),
    .ref1_b_write           (ref1_b_write),
    .ref1_b_address         (ref1_b_address),
    .ref1_b_write_data      (ref1_b_write_data),
    .ref1_b_read_data       (ref1_b_read_data)
  );

  // Accumulator
  eq_accum u_accum (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .accumulate_valid(accumulate_valid),
    .accumulate_power(accumulate_power),
    .accumulate_bin  (accumulate_bin),
    .accumulate_re   (accumulate_re),
    .accumulate_im   (accumulate_im),
    .first_window    (first_window),
    .bank            (bank),
    .read_valid      (accumulator_read_valid),
    .read_bin        (accumulator_read_bin),
    .read_data_valid (accumulator_read_data_valid),
    .read_c_re       (accumulator_read_c_re),
    .read_c_im       (accumulator_read_c_im),
    .read_p          (accumulator_read_p),
    .idle            (accumulator_idle),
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

  // Solver
  eq_solver #(
    .NUM_TAPS(NUM_TAPS)
  ) u_solver (
    .clk                        (clk_core),
    .rst_n                      (core_rst_n),
    .start                      (solver_start),
    .lambda                     (solver_lambda),
    .step                       (solver_step),
    .cancel                     (cancel),
    .tap_loop_busy              (tap_loop_busy),
    .accumulator_read_valid     (accumulator_read_valid),
    .accumulator_read_bin       (accumulator_read_bin),
    .accumulator_read_data_valid(accumulator_read_data_valid),
    .accumulator_read_c_re      (accumulator_read_c_re),
    .accumulator_read_c_im      (accumulator_read_c_im),
    .accumulator_read_p         (accumulator_read_p),
    .butterfly_request          (solver_butterfly_request),
    .butterfly_grant            (solver_butterfly_grant),
    .butterfly_valid            (solver_butterfly_valid),
    .butterfly_product          (solver_butterfly_product),
    .butterfly_tag              (solver_butterfly_tag),
    .butterfly_a_re             (solver_butterfly_a_re),
    .butterfly_a_im             (solver_butterfly_a_im),
    .butterfly_b_re             (solver_butterfly_b_re),
    .butterfly_b_im             (solver_butterfly_b_im),
    .butterfly_w_re             (solver_butterfly_w_re),
    .butterfly_w_im             (solver_butterfly_w_im),
    .butterfly_out_valid        (butterfly_out_valid),
    .butterfly_out_tag          (butterfly_out_tag),
    .butterfly_sum_re           (butterfly_sum_re),
    .butterfly_sum_im           (butterfly_sum_im),
    .butterfly_diff_re          (butterfly_diff_re),
    .butterfly_diff_im          (butterfly_diff_im),
    .butterfly_product_re       (butterfly_product_re),
    .butterfly_product_im       (butterfly_product_im),
    .twiddle_index              (twiddle_index),
    .twiddle_re                 (twiddle_re),
    .twiddle_im                 (twiddle_im),
    .target_valid               (target_valid),
    .target_index               (target_index),
    .target_i                   (target_i),
    .target_q                   (target_q),
    .step_out                   (solver_step_out),
    .busy                       (solver_busy),
    // The schedule follows the solver by its busy level, so done has no load.
    /* verilator lint_off PINCONNECTEMPTY */
    .done                       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .h_enable                   (h_enable),
    .h_write                    (h_write),
    .h_address                  (h_address),
    .h_write_data               (h_write_data),
    .h_read_data                (h_read_data),
    .g_enable                   (g_enable),
    .g_write                    (g_write),
    .g_address                  (g_address),
    .g_write_data               (g_write_data),
    .g_read_data                (g_read_data)
  );

  // Schedule
  eq_sched u_sched (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .cfg_enable              (cfg_enable),
    .cfg_epoch_len           (cfg_epoch_len),
    .cfg_step                (cfg_step),
    .cfg_lambda              (cfg_lambda),
    .cfg_restart             (cfg_restart),
    .fft_butterfly_request   (fft_butterfly_request),
    .fft_butterfly_grant     (fft_butterfly_grant),
    .fft_butterfly_valid     (fft_butterfly_valid),
    .fft_butterfly_product   (fft_butterfly_product),
    .fft_butterfly_tag       (fft_butterfly_tag),
    .fft_butterfly_a_re      (fft_butterfly_a_re),
    .fft_butterfly_a_im      (fft_butterfly_a_im),
    .fft_butterfly_b_re      (fft_butterfly_b_re),
    .fft_butterfly_b_im      (fft_butterfly_b_im),
    .fft_butterfly_w_re      (fft_butterfly_w_re),
    .fft_butterfly_w_im      (fft_butterfly_w_im),
    .solver_butterfly_request(solver_butterfly_request),
    .solver_butterfly_grant  (solver_butterfly_grant),
    .solver_butterfly_valid  (solver_butterfly_valid),
    .solver_butterfly_product(solver_butterfly_product),
    .solver_butterfly_tag    (solver_butterfly_tag),
    .solver_butterfly_a_re   (solver_butterfly_a_re),
    .solver_butterfly_a_im   (solver_butterfly_a_im),
    .solver_butterfly_b_re   (solver_butterfly_b_re),
    .solver_butterfly_b_im   (solver_butterfly_b_im),
    .solver_butterfly_w_re   (solver_butterfly_w_re),
    .solver_butterfly_w_im   (solver_butterfly_w_im),
    .butterfly_valid         (butterfly_valid),
    .butterfly_product       (butterfly_product),
    .butterfly_tag           (butterfly_tag),
    .butterfly_a_re          (butterfly_a_re),
    .butterfly_a_im          (butterfly_a_im),
    .butterfly_b_re          (butterfly_b_re),
    .butterfly_b_im          (butterfly_b_im),
    .butterfly_w_re          (butterfly_w_re),
    .butterfly_w_im          (butterfly_w_im),
    .pass_start              (pass_start),
    .pass_done               (pass_done),
    .fft_busy                (fft_busy),
    .accumulator_idle        (accumulator_idle),
    .bank                    (bank),
    .first_window            (first_window),
    .solver_start            (solver_start),
    .solver_lambda           (solver_lambda),
    .solver_step             (solver_step),
    .solver_busy             (solver_busy),
    .tap_loop_busy           (tap_loop_busy),
    .tap_update_done         (tap_update_done),
    .window_arrived          (window_arrived),
    .window_accepted         (window_accepted),
    .window_dropped          (window_dropped),
    .capture_busy            (capture_busy),
    .capture_ready           (capture_ready),
    .flush                   (flush),
    .cancel                  (cancel),
    .status_halted           (status_halted),
    .status_solver_busy      (status_solver_busy),
    .status_window_pending   (status_window_pending),
    .windows_arrived         (windows_arrived),
    .windows_accepted        (windows_accepted),
    .windows_dropped         (windows_dropped),
    .epochs_extended         (epochs_extended),
    .tap_updates             (tap_updates)
  );

  // APB registers and crossings
  eq_apb_regs #(
    .NUM_TAPS(NUM_TAPS)
  ) u_apb_regs (
    .pclk                 (pclk),
    .preset_n             (apb_rst_n),
    .paddr                (paddr),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .pwdata               (pwdata),
    .pstrb                (pstrb),
    .pprot                (pprot),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .cfg_enable           (cfg_enable),
    .cfg_step             (cfg_step),
    .cfg_epoch_len        (cfg_epoch_len),
    .cfg_lambda           (cfg_lambda),
    .cfg_restart          (cfg_restart),
    .status_halted        (status_halted),
    .status_solver_busy   (status_solver_busy),
    .status_window_pending(status_window_pending),
    .windows_arrived      (windows_arrived),
    .windows_accepted     (windows_accepted),
    .windows_dropped      (windows_dropped),
    .epochs_extended      (epochs_extended),
    .tap_updates          (tap_updates),
    .tap_index            (tap_index),
    .tap_i                (tap_i),
    .tap_q                (tap_q)
  );

  // Capture buffers
  eq_sram_2p_256x32 u_cap_ram0 (
    .a_clk       (clk_core),
    .a_enable    (cap0_a_enable),
    .a_write     (cap0_a_write),
    .a_address   (cap0_a_address),
    .a_write_data(cap0_a_write_data),
    .a_read_data (cap0_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (cap0_b_enable),
    .b_write     (cap0_b_write),
    .b_address   (cap0_b_address),
    .b_write_data(cap0_b_write_data),
    .b_read_data (cap0_b_read_data)
  );

  eq_sram_2p_256x32 u_cap_ram1 (
    .a_clk       (clk_core),
    .a_enable    (cap1_a_enable),
    .a_write     (cap1_a_write),
    .a_address   (cap1_a_address),
    .a_write_data(cap1_a_write_data),
    .a_read_data (cap1_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (cap1_b_enable),
    .b_write     (cap1_b_write),
    .b_address   (cap1_b_address),
    .b_write_data(cap1_b_write_data),
    .b_read_data (cap1_b_read_data)
  );

  // FFT working banks
  eq_sram_2p_256x32 u_fft_rx_ram0 (
    .a_clk       (clk_core),
    .a_enable    (rx0_a_enable),
    .a_write     (rx0_a_write),
    .a_address   (rx0_a_address),
    .a_write_data(rx0_a_write_data),
    .a_read_data (rx0_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (rx0_b_enable),
    .b_write     (rx0_b_write),
    .b_address   (rx0_b_address),
    .b_write_data(rx0_b_write_data),
    .b_read_data (rx0_b_read_data)
  );

  eq_sram_2p_256x32 u_fft_rx_ram1 (
    .a_clk       (clk_core),
    .a_enable    (rx1_a_enable),
    .a_write     (rx1_a_write),
    .a_address   (rx1_a_address),
    .a_write_data(rx1_a_write_data),
    .a_read_data (rx1_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (rx1_b_enable),
    .b_write     (rx1_b_write),
    .b_address   (rx1_b_address),
    .b_write_data(rx1_b_write_data),
    .b_read_data (rx1_b_read_data)
  );

  eq_sram_2p_256x32 u_fft_ref_ram0 (
    .a_clk       (clk_core),
    .a_enable    (ref0_a_enable),
    .a_write     (ref0_a_write),
    .a_address   (ref0_a_address),
    .a_write_data(ref0_a_write_data),
    .a_read_data (ref0_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (ref0_b_enable),
    .b_write     (ref0_b_write),
    .b_address   (ref0_b_address),
    .b_write_data(ref0_b_write_data),
    .b_read_data (ref0_b_read_data)
  );

  eq_sram_2p_256x32 u_fft_ref_ram1 (
    .a_clk       (clk_core),
    .a_enable    (ref1_a_enable),
    .a_write     (ref1_a_write),
    .a_address   (ref1_a_address),
    .a_write_data(ref1_a_write_data),
    .a_read_data (ref1_a_read_data),
    .b_clk       (clk_core),
    .b_enable    (ref1_b_enable),
    .b_write     (ref1_b_write),
    .b_address   (ref1_b_address),
    .b_write_data(ref1_b_write_data),
    .b_read_data (ref1_b_read_data)
  );

  // Accumulator banks
  eq_sram_1p_256x64 u_acc_x_ram0 (
    .clk       (clk_core),
    .enable    (x0_enable),
    .write     (x0_write),
    .address   (x0_address),
    .write_data(x0_write_data),
    .read_data (x0_read_data)
  );

  eq_sram_1p_256x64 u_acc_x_ram1 (
    .clk       (clk_core),
    .enable    (x1_enable),
    .write     (x1_write),
    .address   (x1_address),
    .write_data(x1_write_data),
    .read_data (x1_read_data)
  );

  eq_sram_1p_256x32 u_acc_p_ram0 (
    .clk       (clk_core),
    .enable    (p0_enable),
    .write     (p0_write),
    .address   (p0_address),
    .write_data(p0_write_data),
    .read_data (p0_read_data)
  );

  eq_sram_1p_256x32 u_acc_p_ram1 (
    .clk       (clk_core),
    .enable    (p1_enable),
    .write     (p1_write),
    .address   (p1_address),
    .write_data(p1_write_data),
    .read_data (p1_read_data)
  );

  // Solver memories
  eq_sram_1p_256x48 u_sol_h_ram (
    .clk       (clk_core),
    .enable    (h_enable),
    .write     (h_write),
    .address   (h_address),
    .write_data(h_write_data),
    .read_data (h_read_data)
  );

  eq_sram_1p_256x48 u_sol_g_ram (
    .clk       (clk_core),
    .enable    (g_enable),
    .write     (g_write),
    .address   (g_address),
    .write_data(g_write_data),
    .read_data (g_read_data)
  );

endmodule
