// APB4 completer, register file and the two crossings to clk_core.
//
// The configuration registers live on pclk and answer without a wait state.
// The core pulls a copy of them over a four-phase handshake when its reset
// ends and whenever the pclk side flags a copy as due. Core-backed registers
// are fetched over a second four-phase handshake, with the address held on the
// pclk side and the 32-bit value held on the core side. Held data registers
// have no reset, so a reset on one side never disturbs a value the other side
// is capturing.
module eq_apb_regs #(
  parameter int NUM_TAPS = 16
) (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // PPROT is not read, because every access is treated alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic [3:0]  cfg_step,
  output logic [10:0] cfg_epoch_len,
  output logic [15:0] cfg_lambda,
  output logic        cfg_restart,
  input  logic        status_halted,
  input  logic        status_solver_busy,
  input  logic        status_window_pending,
  input  logic [15:0] windows_arrived,
  input  logic [15:0] windows_accepted,
  input  logic [15:0] windows_dropped,
  input  logic [15:0] epochs_extended,
  input  logic [15:0] tap_updates,
  output logic [4:0]  tap_index,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q
);

  // Register words (address / 4)
  localparam logic [9:0] WORD_CTRL             = 10'h000;
  localparam logic [9:0] WORD_STEP             = 10'h001;
  localparam logic [9:0] WORD_EPOCH_LEN        = 10'h002;
  localparam logic [9:0] WORD_LAMBDA           = 10'h003;
  localparam logic [9:0] WORD_STATUS           = 10'h004;
  localparam logic [9:0] WORD_TAP_UPDATES      = 10'h009;
  localparam logic [9:0] WORD_INFO             = 10'h00A;
  localparam logic [9:0] WORD_TAP_FIRST        = 10'h040;

  // Core-backed register select (paddr[5:2] below the taps)
  localparam logic [3:0] SELECT_STATUS           = 4'h4;
  localparam logic [3:0] SELECT_WINDOWS_ARRIVED  = 4'h5;
  localparam logic [3:0] SELECT_WINDOWS_ACCEPTED = 4'h6;
  localparam logic [3:0] SELECT_WINDOWS_DROPPED  = 4'h7;
  localparam logic [3:0] SELECT_EPOCHS_EXTENDED  = 4'h8;
  localparam logic [3:0] SELECT_TAP_UPDATES      = 4'h9;

  // Register defaults
  localparam logic [3:0]  STEP_DEFAULT      = 4'd2;
  localparam logic [10:0] EPOCH_LEN_DEFAULT = 11'd8;
  localparam logic [15:0] LAMBDA_DEFAULT    = 16'd655;
  localparam logic [10:0] EPOCH_LEN_MAX     = 11'd1024;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_FETCH,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SELECT,
    READ_CAPTURE,
    READ_HOLD
  } read_state_t;

  // pclk side state
  apb_state_t  apb_state;
  logic        ctrl_enable;
  logic [3:0]  step_value;
  logic [10:0] epoch_len_value;
  logic [15:0] lambda_value;
  logic        config_due;
  logic        restart_due;
  logic        copy_ack;
  logic        read_request;

  // pclk side held data
  logic        held_enable;
  logic [3:0]  held_step;
  logic [10:0] held_epoch_len;
  logic [15:0] held_lambda;
  logic        held_restart;
  logic [5:0]  held_read_select;

  // Core side state and held data
  logic        copy_request;
  logic        copy_after_reset;
  read_state_t read_state;
  logic        read_ack;
  logic [5:0]  read_select;
  logic [31:0] readback_value;
  logic [31:0] held_read_value;

  // Synchronized handshakes
  logic        copy_request_sync;
  logic        read_ack_sync;
  logic        core_in_reset_sync;
  logic        config_due_sync;
  logic        copy_ack_sync;
  logic        read_request_sync;

  // Address decode
  logic [9:0]  word;
  logic        aligned;
  logic        is_ctrl;
  logic        is_step;
  logic        is_epoch_len;
  logic        is_lambda;
  logic        is_info;
  logic        is_counter;
  logic        is_tap;
  logic        is_config;
  logic        is_core_backed;
  logic        access_error;
  logic        core_read;
  logic        register_write;
  logic        copy_load;
  logic        fetch_start;

  // Write data
  logic [31:0] current_word;
  logic [31:0] write_word;
  logic [10:0] epoch_len_clamped;

  eq_sync u_copy_request_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (copy_request),
    .q    (copy_request_sync)
  );

  eq_sync u_read_ack_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (read_ack),
    .q    (read_ack_sync)
  );

  eq_sync u_core_reset_sync (
    .clk  (pclk),
    .rst_n(preset_n),
    .d    (~rst_n),
    .q    (core_in_reset_sync)
  );

  eq_sync u_config_due_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_due),
    .q    (config_due_sync)
  );

  eq_sync u_copy_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (copy_ack),
    .q    (copy_ack_sync)
  );

  eq_sync u_read_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_request),
    .q    (read_request_sync)
  );

  // Address decode
  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign is_ctrl = (word == WORD_CTRL);
  assign is_step = (word == WORD_STEP);
  assign is_epoch_len = (word == WORD_EPOCH_LEN);
  assign is_lambda = (word == WORD_LAMBDA);
  assign is_info = (word == WORD_INFO);
  assign is_counter = (word >= WORD_STATUS) && (word <= WORD_TAP_UPDATES);
  assign is_tap = (word >= WORD_TAP_FIRST) && (word < WORD_TAP_FIRST + 10'(NUM_TAPS));
  assign is_config = is_ctrl || is_step || is_epoch_len || is_lambda;
  assign is_core_backed = is_counter || is_tap;
  assign access_error = !aligned || !(is_config || is_info || is_core_backed) || (pwrite && !is_config);
  assign core_read = !pwrite && is_core_backed;
  assign register_write = (apb_state == APB_IDLE) && psel && pwrite && !access_error;

  // Configuration read and byte merge
  always_comb begin
    current_word = '0;
    if (is_ctrl) begin
      current_word[0] = ctrl_enable;
    end
    if (is_step) begin
      current_word[3:0] = step_value;
    end
    if (is_epoch_len) begin
      current_word[10:0] = epoch_len_value;
    end
    if (is_lambda) begin
      current_word[15:0] = lambda_value;
    end
    if (is_info) begin
      current_word[7:0] = 8'(NUM_TAPS);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_word[8*b +: 8] = pstrb[b] ? pwdata[8*b +: 8] : current_word[8*b +: 8];
    end
  end

  always_comb begin
    if (write_word[10:0] == 11'd0) begin
      epoch_len_clamped = 11'd1;
    end else if (write_word[10:0] > EPOCH_LEN_MAX) begin
      epoch_len_clamped = EPOCH_LEN_MAX;
    end else begin
      epoch_len_clamped = write_word[10:0];
    end
  end

  // Configuration registers
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      ctrl_enable <= 1'b0;
      step_value <= STEP_DEFAULT;
      epoch_len_value <= EPOCH_LEN_DEFAULT;
      lambda_value <= LAMBDA_DEFAULT;
    end else if (register_write) begin
      if (is_ctrl) begin
        ctrl_enable <= write_word[0];
      end
      if (is_step) begin
        step_value <= write_word[3:0];
      end
      if (is_epoch_len) begin
        epoch_len_value <= epoch_len_clamped;
      end
      if (is_lambda) begin
        lambda_value <= write_word[15:0];
      end
    end
  end

  // Copy handshake, pclk side
  // A write in the loading cycle keeps the due flag set, because the copy
  // being loaded holds the value from before that write.
  assign copy_load = copy_request_sync && !copy_ack;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      config_due <= 1'b1;
      restart_due <= 1'b1;
      copy_ack <= 1'b0;
    end else begin
      if (register_write) begin
        config_due <= 1'b1;
      end else if (copy_load) begin
        config_due <= 1'b0;
      end

      if (register_write && is_epoch_len) begin
        restart_due <= 1'b1;
      end else if (copy_load) begin
        restart_due <= 1'b0;
      end

      if (copy_load) begin
        copy_ack <= 1'b1;
      end else if (!copy_request_sync) begin
        copy_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (copy_load) begin
      held_enable <= ctrl_enable;
      held_step <= step_value;
      held_epoch_len <= epoch_len_value;
      held_lambda <= lambda_value;
      held_restart <= restart_due;
    end
  end

  // APB transfer
  // A transfer starts on psel alone, so a requester that began its setup
  // phase while this side was still in reset is answered too.
  assign fetch_start = (apb_state == APB_FETCH) && !core_in_reset_sync && !read_request && !read_ack_sync;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_state <= APB_IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      read_request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (psel) begin
            if (access_error || (core_read && core_in_reset_sync)) begin
              apb_state <= APB_DONE;
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
            end else if (core_read) begin
              apb_state <= APB_FETCH;
            end else begin
              apb_state <= APB_DONE;
              pready <= 1'b1;
              prdata <= pwrite ? 32'd0 : current_word;
            end
          end
        end

        APB_FETCH: begin
          if (core_in_reset_sync) begin
            apb_state <= APB_DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            read_request <= 1'b0;
          end else if (read_request && read_ack_sync) begin
            apb_state <= APB_DONE;
            pready <= 1'b1;
            prdata <= held_read_value;
            read_request <= 1'b0;
          end else if (fetch_start) begin
            read_request <= 1'b1;
          end
        end

        APB_DONE: begin
          if (!psel || penable) begin
            apb_state <= APB_IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

  // The held address changes only while no fetch is in flight.
  always_ff @(posedge pclk) begin
    if (fetch_start) begin
      held_read_select <= {paddr[8], paddr[6:2]};
    end
  end

  // Copy handshake, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
      copy_after_reset <= 1'b1;
      cfg_enable <= 1'b0;
      cfg_step <= STEP_DEFAULT;
      cfg_epoch_len <= EPOCH_LEN_DEFAULT;
      cfg_lambda <= LAMBDA_DEFAULT;
      cfg_restart <= 1'b0;
    end else begin
      cfg_restart <= 1'b0;
      if (copy_request && copy_ack_sync) begin
        copy_request <= 1'b0;
        cfg_enable <= held_enable;
        cfg_step <= held_step;
        cfg_epoch_len <= held_epoch_len;
        cfg_lambda <= held_lambda;
        cfg_restart <= held_restart;
      end else if (!copy_request && !copy_ack_sync && (copy_after_reset || config_due_sync)) begin
        copy_request <= 1'b1;
        copy_after_reset <= 1'b0;
      end
    end
  end

  // Readback, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_ack <= 1'b0;
      read_select <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request_sync) begin
            read_select <= held_read_select;
            read_state <= READ_SELECT;
          end
        end

        READ_SELECT: begin
          read_state <= READ_CAPTURE;
        end

        READ_CAPTURE: begin
          read_ack <= 1'b1;
          read_state <= READ_HOLD;
        end

        READ_HOLD: begin
          if (!read_request_sync) begin
            read_ack <= 1'b0;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  assign tap_index = read_select[4:0];

  // Readback select
  always_comb begin
    readback_value = '0;
    if (read_select[5]) begin
      readback_value = {tap_q, tap_i};
    end else begin
      case (read_select[3:0])
        SELECT_STATUS: begin
          readback_value[2:0] = {status_window_pending, status_solver_busy, status_halted};
        end
        SELECT_WINDOWS_ARRIVED: begin
          readback_value[15:0] = windows_arrived;
        end
        SELECT_WINDOWS_ACCEPTED: begin
          readback_value[15:0] = windows_accepted;
        end
        SELECT_WINDOWS_DROPPED: begin
          readback_value[15:0] = windows_dropped;
        end
        SELECT_EPOCHS_EXTENDED: begin
          readback_value[15:0] = epochs_extended;
        end
        SELECT_TAP_UPDATES: begin
          readback_value[15:0] = tap_updates;
        end
        default: begin
          readback_value = '0;
        end
      endcase
    end
  end

  // The tap select settles for two cycles before the capture, which covers a
  // tap read port with one register stage.
  always_ff @(posedge clk) begin
    if (read_state == READ_CAPTURE) begin
      held_read_value <= readback_value;
    end
  end

endmodule
