// Tap loop. Each target from the solver moves its tap by (target - tap) >>> step, the new
// tap is stored here and loaded into the FIR's shadow set in the same cycle, and after the
// last tap the FIR is asked to swap the set in.
module eq_tap_loop #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        target_valid,
  input  logic [4:0]  target_index,
  input  logic [15:0] target_i,
  input  logic [15:0] target_q,
  input  logic [3:0]  step,
  output logic        load_valid,
  output logic [4:0]  load_index,
  output logic [15:0] load_i,
  output logic [15:0] load_q,
  output logic        swap_request,
  input  logic        swap_done,
  output logic        busy,
  output logic        update_done
);

  localparam int CENTRE = NUM_TAPS / 2;

  // Stored taps
  // Places from NUM_TAPS to 31 are constant zero, so the read port is a plain
  // multiplexer over 32 entries and reads zero there.
  logic [31:0][15:0] tap_i;
  logic [31:0][15:0] tap_q;

  for (genvar t = 0; t < 32; t++) begin : gen_tap
    if (t < NUM_TAPS) begin : gen_stored
      localparam logic [15:0] RESET_I = (t == CENTRE) ? 16'd8192 : 16'd0;
      logic [15:0] stored_i;
      logic [15:0] stored_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_i <= RESET_I;
          stored_q <= '0;
        end else if (load_valid && load_index == 5'(t)) begin
          stored_i <= load_i;
          stored_q <= load_q;
        end
      end

      assign tap_i[t] = stored_i;
      assign tap_q[t] = stored_q;
    end else begin : gen_absent
      assign tap_i[t] = '0;
      assign tap_q[t] = '0;
    end
  end

  // Selected tap
  // The tap that a target moves is read a cycle before the difference is
  // formed, since the 32-way multiplexer and the 17-bit subtraction do not fit
  // one cycle together at the slow corner. Each tap gets one target in an
  // update, so the registered copy is never stale.
  logic        select_valid;
  logic [4:0]  select_index;
  logic [15:0] select_target_i;
  logic [15:0] select_target_q;
  logic [15:0] current_i;
  logic [15:0] current_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= target_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= target_index;
    select_target_i <= target_i;
    select_target_q <= target_q;
    current_i <= tap_i[target_index];
    current_q <= tap_q[target_index];
  end

  // Difference to the target
  logic        difference_valid;
  logic [4:0]  difference_index;
  logic [15:0] old_i;
  logic [15:0] old_q;
  logic [16:0] difference_i;
  logic [16:0] difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_index <= select_index;
    old_i <= current_i;
    old_q <= current_q;
    difference_i <= {select_target_i[15], select_target_i} - {current_i[15], current_i};
    difference_q <= {select_target_q[15], select_target_q} - {current_q[15], current_q};
  end

  // Step and shadow load
  // The new tap lies between the old tap and the target, so it always fits 16 bits.
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;

  assign shifted_i = 16'($signed(difference_i) >>> step);
  assign shifted_q = 16'($signed(difference_q) >>> step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_index <= difference_index;
    load_i <= old_i + shifted_i;
    load_q <= old_q + shifted_q;
  end

  // Swap and completion
  logic swap_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      swap_waiting <= 1'b0;
      busy <= 1'b0;
      update_done <= 1'b0;
    end else begin
      swap_request <= load_valid && load_index == 5'(NUM_TAPS - 1);
      update_done <= swap_waiting & swap_done;
      if (swap_request) begin
        swap_waiting <= 1'b1;
      end else if (swap_done) begin
        swap_waiting <= 1'b0;
      end
      if (target_valid) begin
        busy <= 1'b1;
      end else if (swap_waiting & swap_done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
