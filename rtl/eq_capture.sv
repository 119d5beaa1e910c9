// Window capture into the two capture buffers. A window opens on the first
// symbol of a known run and takes 256 valid samples, while r = sum(y * conj(x))
// is summed over it. A CORDIC then turns r into a unit phasor u, and the buffer
// is ready. FFT stage 0 reads two words a cycle, either as the received samples
// scaled by 32 or as the reference point rotated by the buffer's phasor.
module eq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sym,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        in_known,
  input  logic [1:0]  in_ref,
  input  logic        enable,
  input  logic        flush,
  output logic        window_arrived,
  output logic        window_accepted,
  output logic        window_dropped,
  output logic [1:0]  ready,
  input  logic [1:0]  release_buffer,
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic        read_reference,
  input  logic [7:0]  read_address_a,
  input  logic [7:0]  read_address_b,
  output logic        read_data_valid,
  output logic [15:0] read_a_re,
  output logic [15:0] read_a_im,
  output logic [15:0] read_b_re,
  output logic [15:0] read_b_im,
  output logic        busy,
  output logic        cap0_a_enable,
  output logic        cap0_a_write,
  output logic [7:0]  cap0_a_address,
  output logic [31:0] cap0_a_write_data,
  input  logic [31:0] cap0_a_read_data,
  output logic        cap0_b_enable,
  output logic        cap0_b_write,
  output logic [7:0]  cap0_b_address,
  output logic [31:0] cap0_b_write_data,
  input  logic [31:0] cap0_b_read_data,
  output logic        cap1_a_enable,
  output logic        cap1_a_write,
  output logic [7:0]  cap1_a_address,
  output logic [31:0] cap1_a_write_data,
  input  logic [31:0] cap1_a_read_data,
  output logic        cap1_b_enable,
  output logic        cap1_b_write,
  output logic [7:0]  cap1_b_address,
  output logic [31:0] cap1_b_write_data,
  input  logic [31:0] cap1_b_read_data
);

  // Buffer states
  typedef enum logic [1:0] {
    FREE = 2'd0,
    FILLING = 2'd1,
    PHASOR = 2'd2,
    READY = 2'd3
  } buffer_state_t;

  buffer_state_t state [2];

  logic filling;
  logic fill_buffer;
  logic phasor_buffer;

  assign filling = (state[0] == FILLING) || (state[1] == FILLING);
  assign fill_buffer = (state[1] == FILLING);
  assign phasor_buffer = (state[1] == PHASOR);
  assign ready[0] = (state[0] == READY);
  assign ready[1] = (state[1] == READY);
  assign busy = filling || (state[0] == PHASOR) || (state[1] == PHASOR);

  // Window opening
  logic symbol_sample;
  logic previous_known;
  logic run_start;
  logic arrive;
  logic accept;
  logic open_buffer;
  logic [7:0] fill_count;
  logic fill_sample;
  logic last_sample;

  assign symbol_sample = in_valid && in_sym;
  assign run_start = symbol_sample && in_known && !previous_known;
  assign arrive = run_start && enable && !flush && !filling;
  assign accept = arrive && ((state[0] == FREE) || (state[1] == FREE));
  assign open_buffer = (state[0] != FREE);
  assign fill_sample = in_valid && filling && !flush;
  assign last_sample = fill_sample && (fill_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_known <= 1'b0;
    end else if (!enable || flush) begin
      // flush lags enable by a cycle, and a run start taken while it blocks
      // the arrival would be lost.
      previous_known <= 1'b0;
    end else if (symbol_sample) begin
      previous_known <= in_known;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_arrived <= 1'b0;
      window_accepted <= 1'b0;
      window_dropped <= 1'b0;
    end else begin
      window_arrived <= arrive;
      window_accepted <= accept;
      window_dropped <= arrive && !accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 8'd0;
    end else if (accept) begin
      fill_count <= 8'd1;
    end else if (fill_sample) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // Window sample stage: the capture word and the phase-sum term
  logic               window_sample;
  logic               window_first;
  logic               window_last;
  logic               known_point;
  logic               write_buffer;
  logic [7:0]         write_address;
  logic [22:0]        write_word;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] term_i;
  logic signed [11:0] term_q;

  assign known_point = symbol_sample && in_known;
  assign sample_i = 12'(signed'(in_i));
  assign sample_q = 12'(signed'(in_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sample <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_sample <= accept || fill_sample;
      window_first <= accept;
      window_last <= last_sample;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= accept ? open_buffer : fill_buffer;
    write_address <= accept ? 8'd0 : fill_count;
    write_word <= {known_point, known_point ? in_ref : 2'b00, in_q, in_i};
  end

  // y * conj(x) with x = (+-1) + j(+-1), zero off the known points
  always_ff @(posedge clk) begin
    if (!known_point) begin
      term_i <= 12'sd0;
      term_q <= 12'sd0;
    end else begin
      term_i <= (in_ref[0] ? -sample_i : sample_i) + (in_ref[1] ? -sample_q : sample_q);
      term_q <= (in_ref[0] ? -sample_q : sample_q) + (in_ref[1] ? sample_i : -sample_i);
    end
  end

  // Phase sum over the window
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic               cordic_load;

  always_ff @(posedge clk) begin
    if (window_sample) begin
      sum_i <= (window_first ? 20'sd0 : sum_i) + 20'(term_i);
      sum_q <= (window_first ? 20'sd0 : sum_q) + 20'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_load <= 1'b0;
    end else begin
      cordic_load <= window_last && !flush;
    end
  end

  // CORDIC: 16 vectoring steps on r while u turns the opposite way, then a
  // 17th step with shift 0 and d = +1 that leaves u_x - u_y and u_x + u_y.
  // Each step takes two cycles, the shifts in the first and the adds in the
  // second, so that no shifter and adder share a cycle.
  logic               cordic_running;
  logic               cordic_add;
  logic [4:0]         cordic_step;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic signed [15:0] unit_x;
  logic signed [15:0] unit_y;
  logic               cordic_last;
  logic               rotate_up;
  logic [3:0]         shift;
  logic signed [21:0] shifted_x;
  logic signed [21:0] shifted_y;
  logic signed [15:0] shifted_unit_x;
  logic signed [15:0] shifted_unit_y;
  logic signed [21:0] next_x;
  logic signed [21:0] next_y;
  logic signed [15:0] next_unit_x;
  logic signed [15:0] next_unit_y;

  assign cordic_last = cordic_step[4];
  assign rotate_up = !cordic_y[21] || cordic_last;
  assign shift = cordic_step[3:0];
  assign next_x = rotate_up ? cordic_x + shifted_y : cordic_x - shifted_y;
  assign next_y = rotate_up ? cordic_y - shifted_x : cordic_y + shifted_x;
  assign next_unit_x = rotate_up ? unit_x - shifted_unit_y : unit_x + shifted_unit_y;
  assign next_unit_y = rotate_up ? unit_y + shifted_unit_x : unit_y - shifted_unit_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_running <= 1'b0;
      cordic_add <= 1'b0;
      cordic_step <= 5'd0;
    end else if (flush) begin
      cordic_running <= 1'b0;
      cordic_add <= 1'b0;
      cordic_step <= 5'd0;
    end else if (cordic_load) begin
      cordic_running <= 1'b1;
      cordic_add <= 1'b0;
      cordic_step <= 5'd0;
    end else if (cordic_running) begin
      cordic_add <= !cordic_add;
      if (cordic_add) begin
        cordic_running <= !cordic_last;
        cordic_step <= cordic_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    shifted_x <= cordic_x >>> shift;
    shifted_y <= cordic_y >>> shift;
    shifted_unit_x <= unit_x >>> shift;
    shifted_unit_y <= unit_y >>> shift;
  end

  always_ff @(posedge clk) begin
    if (cordic_load) begin
      cordic_x <= sum_i[19] ? -22'(sum_i) : 22'(sum_i);
      cordic_y <= sum_i[19] ? -22'(sum_q) : 22'(sum_q);
      unit_x <= sum_i[19] ? -16'sd4975 : 16'sd4975;
      unit_y <= 16'sd0;
    end else if (cordic_running && cordic_add) begin
      cordic_x <= next_x;
      cordic_y <= next_y;
      unit_x <= next_unit_x;
      unit_y <= next_unit_y;
    end
  end

  // Per-buffer phasor terms from the last step, (1 + j) * u
  logic signed [15:0] phasor_difference [2];
  logic signed [15:0] phasor_sum [2];
  logic               phasor_done;

  assign phasor_done = cordic_running && cordic_add && cordic_last;

  always_ff @(posedge clk) begin
    if (phasor_done) begin
      phasor_difference[phasor_buffer] <= next_unit_x;
      phasor_sum[phasor_buffer] <= next_unit_y;
    end
  end

  // Buffer state updates
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else if (flush) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (accept && (open_buffer == 1'(b))) begin
              state[b] <= FILLING;
            end
          end
          FILLING: begin
            if (last_sample) begin
              state[b] <= PHASOR;
            end
          end
          PHASOR: begin
            if (phasor_done) begin
              state[b] <= READY;
            end
          end
          READY: begin
            if (release_buffer[b]) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end
  end

  // Capture memory ports. Port A writes while filling and reads for stage 0,
  // which only reads a ready buffer, so the two never meet on one memory.
  logic write_0;
  logic write_1;

  assign write_0 = window_sample && !write_buffer;
  assign write_1 = window_sample && write_buffer;

  assign cap0_a_enable = write_0 || (read_valid && !read_buffer);
  assign cap0_a_write = write_0;
  assign cap0_a_address = write_0 ? write_address : read_address_a;
  assign cap0_a_write_data = {9'd0, write_word};
  assign cap0_b_enable = read_valid && !read_buffer;
  assign cap0_b_write = 1'b0;
  assign cap0_b_address = read_address_b;
  assign cap0_b_write_data = 32'd0;

  assign cap1_a_enable = write_1 || (read_valid && read_buffer);
  assign cap1_a_write = write_1;
  assign cap1_a_address = write_1 ? write_address : read_address_a;
  assign cap1_a_write_data = {9'd0, write_word};
  assign cap1_b_enable = read_valid && read_buffer;
  assign cap1_b_write = 1'b0;
  assign cap1_b_address = read_address_b;
  assign cap1_b_write_data = 32'd0;

  // Stage-0 read pipeline
  logic        read_valid_1;
  logic        read_buffer_1;
  logic        read_reference_1;
  logic        read_reference_2;
  logic [22:0] word_a;
  logic [22:0] word_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_valid_1 <= read_valid;
      read_data_valid <= read_valid_1;
    end
  end

  // The upper nine bits of every capture word are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data_a = read_buffer_1 ? cap1_a_read_data : cap0_a_read_data;
  assign read_data_b = read_buffer_1 ? cap1_b_read_data : cap0_b_read_data;

  always_ff @(posedge clk) begin
    read_buffer_1 <= read_buffer;
    read_reference_1 <= read_reference;
    read_reference_2 <= read_reference_1;
    word_a <= read_data_a[22:0];
    word_b <= read_data_b[22:0];
  end

  // Rotated reference terms of the buffer being read, with their negatives,
  // so that no adder sits between the read data and the FFT.
  logic signed [15:0] selected_difference;
  logic signed [15:0] selected_sum;
  logic signed [15:0] rotated_difference;
  logic signed [15:0] rotated_sum;
  logic signed [15:0] negated_difference;
  logic signed [15:0] negated_sum;

  assign selected_difference = phasor_difference[read_buffer_1];
  assign selected_sum = phasor_sum[read_buffer_1];

  always_ff @(posedge clk) begin
    rotated_difference <= selected_difference;
    rotated_sum <= selected_sum;
    negated_difference <= -selected_difference;
    negated_sum <= -selected_sum;
  end

  // Stage-0 words
  function automatic logic [31:0] stage_zero_word(
    input logic [22:0]        word,
    input logic               reference,
    input logic signed [15:0] difference,
    input logic signed [15:0] sum,
    input logic signed [15:0] negative_difference,
    input logic signed [15:0] negative_sum
  );
    logic [31:0] result;
    if (!reference) begin
      result = {word[19], word[19:10], 5'd0, word[9], word[9:0], 5'd0};
    end else if (!word[22]) begin
      result = 32'd0;
    end else begin
      case (word[21:20])
        2'b00: result = {sum, difference};
        2'b10: result = {negative_difference, sum};
        2'b01: result = {difference, negative_sum};
        default: result = {negative_sum, negative_difference};
      endcase
    end
    return result;
  endfunction

  assign {read_a_im, read_a_re} = stage_zero_word(word_a, read_reference_2, rotated_difference,
                                                  rotated_sum, negated_difference, negated_sum);
  assign {read_b_im, read_b_re} = stage_zero_word(word_b, read_reference_2, rotated_difference,
                                                  rotated_sum, negated_difference, negated_sum);

endmodule
