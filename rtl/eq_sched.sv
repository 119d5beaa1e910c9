// Butterfly arbitration, epoch counting, enable handling and status counters.
//
// The butterfly goes to one user at a time and moves only when the holder drops
// its request, to the solver first when both wait. Epochs are counted in
// windows at the end of each cross-spectrum pass. A full epoch closes when the
// solver is idle, the banks swap once the accumulator is idle, and the solver
// starts with the STEP and lambda taken when that epoch's first window started
// its pass. Otherwise the epoch extends window by window.
module eq_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [10:0] cfg_epoch_len,
  input  logic [3:0]  cfg_step,
  input  logic [15:0] cfg_lambda,
  input  logic        cfg_restart,

  input  logic        fft_butterfly_request,
  output logic        fft_butterfly_grant,
  input  logic        fft_butterfly_valid,
  input  logic        fft_butterfly_product,
  input  logic [15:0] fft_butterfly_tag,
  input  logic [23:0] fft_butterfly_a_re,
  input  logic [23:0] fft_butterfly_a_im,
  input  logic [23:0] fft_butterfly_b_re,
  input  logic [23:0] fft_butterfly_b_im,
  input  logic [15:0] fft_butterfly_w_re,
  input  logic [15:0] fft_butterfly_w_im,
  input  logic        solver_butterfly_request,
  output logic        solver_butterfly_grant,
  input  logic        solver_butterfly_valid,
  input  logic        solver_butterfly_product,
  input  logic [15:0] solver_butterfly_tag,
  input  logic [23:0] solver_butterfly_a_re,
  input  logic [23:0] solver_butterfly_a_im,
  input  logic [23:0] solver_butterfly_b_re,
  input  logic [23:0] solver_butterfly_b_im,
  input  logic [15:0] solver_butterfly_w_re,
  input  logic [15:0] solver_butterfly_w_im,
  output logic        butterfly_valid,
  output logic        butterfly_product,
  output logic [15:0] butterfly_tag,
  output logic [23:0] butterfly_a_re,
  output logic [23:0] butterfly_a_im,
  output logic [23:0] butterfly_b_re,
  output logic [23:0] butterfly_b_im,
  output logic [15:0] butterfly_w_re,
  output logic [15:0] butterfly_w_im,

  input  logic        pass_start,
  input  logic        pass_done,
  input  logic        fft_busy,
  input  logic        accumulator_idle,
  output logic        bank,
  output logic        first_window,

  output logic        solver_start,
  output logic [15:0] solver_lambda,
  output logic [3:0]  solver_step,
  input  logic        solver_busy,

  input  logic        tap_loop_busy,
  input  logic        tap_update_done,

  input  logic        window_arrived,
  input  logic        window_accepted,
  input  logic        window_dropped,
  input  logic        capture_busy,
  input  logic [1:0]  capture_ready,

  output logic        flush,
  output logic        cancel,

  output logic        status_halted,
  output logic        status_solver_busy,
  output logic        status_window_pending,
  output logic [15:0] windows_arrived,
  output logic [15:0] windows_accepted,
  output logic [15:0] windows_dropped,
  output logic [15:0] epochs_extended,
  output logic [15:0] tap_updates
);

  // Arbitration
  logic holder_released;

  assign holder_released = (fft_butterfly_grant && !fft_butterfly_request)
                           || (solver_butterfly_grant && !solver_butterfly_request)
                           || (!fft_butterfly_grant && !solver_butterfly_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_butterfly_grant <= 1'b0;
      solver_butterfly_grant <= 1'b0;
    end else if (holder_released) begin
      solver_butterfly_grant <= solver_butterfly_request;
      fft_butterfly_grant <= fft_butterfly_request && !solver_butterfly_request;
    end
  end

  // Operand select copies
  // The grant selects about 150 bus bits, and the buffer tree behind it took
  // 1.7 ns of the butterfly's worst path. The multiplier operands, which go
  // through the Booth tree, each take a copy of the grant. A copy releases on
  // its own value, so that synthesis cannot merge it back into the grant.
  logic [3:0] operand_select;

  for (genvar copy = 0; copy < 4; copy++) begin : g_operand_select
    logic copy_released;

    assign copy_released = (fft_butterfly_grant && !fft_butterfly_request)
                           || (operand_select[copy] && !solver_butterfly_request)
                           || (!fft_butterfly_grant && !operand_select[copy]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_select[copy] <= 1'b0;
      end else if (copy_released) begin
        operand_select[copy] <= solver_butterfly_request;
      end
    end
  end

  // Butterfly input bus
  assign butterfly_valid = (fft_butterfly_grant && fft_butterfly_valid)
                           || (solver_butterfly_grant && solver_butterfly_valid);
  assign butterfly_product = solver_butterfly_grant ? solver_butterfly_product : fft_butterfly_product;
  assign butterfly_tag = solver_butterfly_grant ? solver_butterfly_tag : fft_butterfly_tag;
  assign butterfly_a_re = solver_butterfly_grant ? solver_butterfly_a_re : fft_butterfly_a_re;
  assign butterfly_a_im = solver_butterfly_grant ? solver_butterfly_a_im : fft_butterfly_a_im;
  assign butterfly_b_re = operand_select[0] ? solver_butterfly_b_re : fft_butterfly_b_re;
  assign butterfly_b_im = operand_select[1] ? solver_butterfly_b_im : fft_butterfly_b_im;
  assign butterfly_w_re = operand_select[2] ? solver_butterfly_w_re : fft_butterfly_w_re;
  assign butterfly_w_im = operand_select[3] ? solver_butterfly_w_im : fft_butterfly_w_im;

  // Epoch length clamped to 1..1024
  logic [10:0] epoch_length;

  always_comb begin
    if (cfg_epoch_len == 11'd0) begin
      epoch_length = 11'd1;
    end else if (cfg_epoch_len > 11'd1024) begin
      epoch_length = 11'd1024;
    end else begin
      epoch_length = cfg_epoch_len;
    end
  end

  // Epoch state
  logic [10:0] window_count;
  logic [10:0] window_count_next;
  logic        pass_active;
  logic        restart_pending;
  logic        close_pending;
  logic [15:0] epoch_lambda;
  logic [3:0]  epoch_step;
  logic        solver_idle;
  logic        pass_end;
  logic        past_length;
  logic        reaches_length;
  logic        closes;
  logic        restarts_now;

  assign solver_idle = !solver_busy && !solver_start && !close_pending;
  assign pass_end = cfg_enable && pass_done && pass_active;
  assign past_length = (window_count >= epoch_length);
  assign reaches_length = (window_count + 11'd1 >= epoch_length);
  assign closes = pass_end && !restart_pending && !cfg_restart && reaches_length && solver_idle;
  assign restarts_now = cfg_restart && !pass_active && !pass_start;

  always_comb begin
    if (!cfg_enable) begin
      window_count_next = 11'd0;
    end else if (pass_end) begin
      if (restart_pending || cfg_restart || closes) begin
        window_count_next = 11'd0;
      end else if (window_count == 11'h7ff) begin
        window_count_next = window_count;
      end else begin
        window_count_next = window_count + 11'd1;
      end
    end else if (restarts_now) begin
      window_count_next = 11'd0;
    end else begin
      window_count_next = window_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 11'd0;
      first_window <= 1'b1;
      pass_active <= 1'b0;
      restart_pending <= 1'b0;
      close_pending <= 1'b0;
      bank <= 1'b0;
      solver_start <= 1'b0;
      epochs_extended <= 16'd0;
    end else begin
      window_count <= window_count_next;
      first_window <= (window_count_next == 11'd0);
      solver_start <= 1'b0;

      if (!cfg_enable) begin
        // Disabled: the open epoch and any closed epoch not yet started are discarded
        pass_active <= 1'b0;
        restart_pending <= 1'b0;
        close_pending <= 1'b0;
      end else begin
        if (pass_start) begin
          pass_active <= 1'b1;
        end else if (pass_end) begin
          pass_active <= 1'b0;
        end

        // Restart at the next window boundary
        if (pass_end) begin
          restart_pending <= 1'b0;
        end else if (cfg_restart && (pass_active || pass_start)) begin
          restart_pending <= 1'b1;
        end

        if (pass_end && !restart_pending && !cfg_restart && past_length) begin
          epochs_extended <= epochs_extended + 16'd1;
        end

        // Swap once the accumulator has finished the last window
        if (closes) begin
          close_pending <= 1'b1;
        end else if (close_pending && accumulator_idle) begin
          close_pending <= 1'b0;
          bank <= !bank;
          solver_start <= 1'b1;
        end
      end
    end
  end

  // Configuration of the open epoch and of the solve
  always_ff @(posedge clk) begin
    if (cfg_enable && pass_start && window_count == 11'd0) begin
      epoch_lambda <= cfg_lambda;
      epoch_step <= cfg_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_lambda <= 16'd0;
      solver_step <= 4'd0;
    end else if (closes) begin
      solver_lambda <= epoch_lambda;
      solver_step <= epoch_step;
    end
  end

  // Enable, status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
      cancel <= 1'b1;
      status_halted <= 1'b1;
      status_solver_busy <= 1'b0;
      status_window_pending <= 1'b0;
      windows_arrived <= 16'd0;
      windows_accepted <= 16'd0;
      windows_dropped <= 16'd0;
      tap_updates <= 16'd0;
    end else begin
      flush <= !cfg_enable;
      cancel <= !cfg_enable;
      status_halted <= !cfg_enable && !capture_busy && !fft_busy && !solver_busy && !solver_start
                       && !tap_loop_busy && accumulator_idle;
      status_solver_busy <= solver_busy || solver_start || close_pending;
      status_window_pending <= capture_ready[0] || capture_ready[1];
      if (window_arrived) begin
        windows_arrived <= windows_arrived + 16'd1;
      end
      if (window_accepted) begin
        windows_accepted <= windows_accepted + 16'd1;
      end
      if (window_dropped) begin
        windows_dropped <= windows_dropped + 16'd1;
      end
      if (tap_update_done) begin
        tap_updates <= tap_updates + 16'd1;
      end
    end
  end

endmodule
