// Per-bin channel inverse, inverse FFT and tap window.
//
// On start the solver reads the closed accumulator bank one bin at a time and
// forms G* = H / (|H|^2 + lambda) with H = C w(k) / P in a small floating-point
// format (24-bit mantissas, 10-bit exponents) on its own serial multiplier and
// restoring reciprocal, and writes G* to sol_g at bitrev8(k). It then runs
// the eight transform stages on the butterfly, out of place between
// sol_g and sol_h at one butterfly every two cycles, and sends the NUM_TAPS
// taps around the centre to the tap loop.
module eq_solver #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] lambda,
  input  logic [3:0]  step,
  input  logic        cancel,
  input  logic        tap_loop_busy,

  output logic        accumulator_read_valid,
  output logic [7:0]  accumulator_read_bin,
  input  logic        accumulator_read_data_valid,
  input  logic [31:0] accumulator_read_c_re,
  input  logic [31:0] accumulator_read_c_im,
  input  logic [31:0] accumulator_read_p,

  output logic        butterfly_request,
  input  logic        butterfly_grant,
  output logic        butterfly_valid,
  output logic        butterfly_product,
  output logic [15:0] butterfly_tag,
  output logic [23:0] butterfly_a_re,
  output logic [23:0] butterfly_a_im,
  output logic [23:0] butterfly_b_re,
  output logic [23:0] butterfly_b_im,
  output logic [15:0] butterfly_w_re,
  output logic [15:0] butterfly_w_im,
  input  logic        butterfly_out_valid,
  // Only the position byte of the tag and the sum and difference outputs are
  // read; the solver never uses product mode.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] butterfly_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] butterfly_sum_re,
  input  logic [23:0] butterfly_sum_im,
  input  logic [23:0] butterfly_diff_re,
  input  logic [23:0] butterfly_diff_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0] butterfly_product_re,
  input  logic [40:0] butterfly_product_im,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [6:0]  twiddle_index,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,

  output logic        target_valid,
  output logic [4:0]  target_index,
  output logic [15:0] target_i,
  output logic [15:0] target_q,
  output logic [3:0]  step_out,
  output logic        busy,
  output logic        done,

  output logic        h_enable,
  output logic        h_write,
  output logic [7:0]  h_address,
  output logic [47:0] h_write_data,
  input  logic [47:0] h_read_data,
  output logic        g_enable,
  output logic        g_write,
  output logic [7:0]  g_address,
  output logic [47:0] g_write_data,
  input  logic [47:0] g_read_data
);

  localparam int CENTRE = NUM_TAPS / 2;

  // Sequencer states
  localparam logic [5:0] IDLE           = 6'd0;
  localparam logic [5:0] LAMBDA_COUNT   = 6'd1;
  localparam logic [5:0] LAMBDA_SHIFT   = 6'd2;
  localparam logic [5:0] BIN            = 6'd3;
  localparam logic [5:0] READ_WAIT      = 6'd4;
  localparam logic [5:0] P_COUNT        = 6'd5;
  localparam logic [5:0] P_SHIFT        = 6'd6;
  localparam logic [5:0] C_COUNT        = 6'd7;
  localparam logic [5:0] C_SHIFT_RE     = 6'd8;
  localparam logic [5:0] C_SHIFT_IM     = 6'd9;
  localparam logic [5:0] RECIPROCAL_P   = 6'd10;
  localparam logic [5:0] PRODUCT_Q      = 6'd11;
  localparam logic [5:0] RESPONSE_RE    = 6'd12;
  localparam logic [5:0] RESPONSE_IM    = 6'd13;
  localparam logic [5:0] PRODUCT_H      = 6'd14;
  localparam logic [5:0] SQUARE_RE      = 6'd15;
  localparam logic [5:0] SQUARE_IM      = 6'd16;
  localparam logic [5:0] PRODUCT_S      = 6'd17;
  localparam logic [5:0] ALIGN_COMPARE  = 6'd18;
  localparam logic [5:0] ALIGN_SHIFT    = 6'd19;
  localparam logic [5:0] ALIGN_ADD      = 6'd20;
  localparam logic [5:0] DENOMINATOR    = 6'd21;
  localparam logic [5:0] RECIPROCAL_D   = 6'd22;
  localparam logic [5:0] GAIN_IM        = 6'd23;
  localparam logic [5:0] PRODUCT_G      = 6'd24;
  localparam logic [5:0] OUTPUT_DONE    = 6'd25;
  localparam logic [5:0] FFT_REQUEST    = 6'd26;
  localparam logic [5:0] FFT_READ       = 6'd27;
  localparam logic [5:0] FFT_DRAIN      = 6'd28;
  localparam logic [5:0] CANCEL_DRAIN   = 6'd29;
  localparam logic [5:0] TAP_READ       = 6'd30;
  localparam logic [5:0] TAP_SEND       = 6'd31;
  localparam logic [5:0] TAP_WAIT       = 6'd32;

  logic [5:0]  state;
  logic [7:0]  bin;
  logic        unit_pass;

  // Per-bin operands and intermediate values. A value is its mantissa times
  // 2^exponent; a complex value shares one exponent between its parts.
  logic [31:0] c_re;
  logic [31:0] c_im;
  logic [31:0] p_word;
  logic [4:0]  norm_count;
  logic [4:0]  p_shift;
  logic [4:0]  c_shift;
  logic        lambda_zero;
  logic [15:0] lambda_mantissa;
  logic signed [9:0] lambda_exponent;
  logic signed [9:0] q_exponent;
  logic signed [23:0] h_re;
  logic signed [23:0] h_im;
  logic signed [9:0] h_exponent;
  logic signed [9:0] sum_exponent;
  logic signed [9:0] d_exponent;
  logic signed [42:0] accumulator;
  logic signed [42:0] shift_result;
  logic [5:0]  shift_amount;
  logic        align_swap;
  logic        output_direct;
  logic [18:0] unit_gain;

  // Reciprocal
  logic [23:0] remainder;
  logic [17:0] quotient;
  logic [4:0]  divide_count;
  logic        divide_start;
  logic [24:0] trial;

  // Serial multiplier
  logic        multiply_issue;
  logic        multiply_issue_second;
  logic        multiply_ready;
  logic signed [23:0] multiply_a_next;
  logic signed [18:0] multiply_b_next;
  logic signed [23:0] multiply_a;
  logic [11:0] multiply_b_low;
  logic        run_high;
  logic        run_middle;
  logic        run_low;
  logic        partial_high;
  logic        partial_middle;
  logic        partial_low;
  logic        second_high;
  logic        second_middle;
  logic        second_low;
  logic        partial_second;
  logic signed [6:0] multiply_chunk;
  logic signed [30:0] partial;
  logic        product_valid;
  logic        product_second;
  logic signed [41:0] product;
  logic [41:0] product_total;

  // Transform and tap window
  logic [2:0]  stage;
  logic [6:0]  pair;
  logic        pair_second;
  logic [7:0]  pending_position;
  logic [7:0]  tag_position;
  logic [1:0]  in_flight;
  logic        diff_pending;
  logic [47:0] diff_hold;
  logic [47:0] write_data;
  logic [4:0]  tap_count;
  logic [47:0] h_data;
  logic [47:0] g_data;
  logic        read_valid_0;
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_first_0;
  logic        read_first_1;
  logic        read_first_2;
  logic        read_h_0;
  logic        read_h_1;
  logic        read_h_2;
  logic        read_tap_0;
  logic        read_tap_1;
  logic        read_tap_2;

  // Weight 2/R(k) in unsigned 2.14 where the solver divides
  function automatic logic [15:0] weight(input logic [7:0] k);
    case (k)
      8'd61, 8'd195: weight = 16'd16424;
      8'd62, 8'd194: weight = 16'd17892;
      8'd63, 8'd193: weight = 16'd22270;
      8'd64, 8'd192: weight = 16'd32768;
      default:       weight = 16'd16384;
    endcase
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

  // Leading zeros of a nonzero word
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  endfunction

  // Round half up and clamp to +/-2^22. The limits are compared on the value
  // before rounding, so they do not wait for the carry of the rounding add,
  // which spans only the 24 bits that reach the result.
  function automatic logic [23:0] round_clamp(input logic signed [42:0] value, input logic direct);
    logic [23:0] halved;
    logic        above;
    logic        below;
    halved = value[24:1] + {23'd0, value[0]};
    if (direct) begin
      above = (value > 43'sd4194304);
      below = (value < -43'sd4194304);
    end else begin
      above = (value > 43'sd8388608);
      below = (value < -43'sd8388609);
    end
    if (above) begin
      round_clamp = 24'sd4194304;
    end else if (below) begin
      round_clamp = -24'sd4194304;
    end else if (direct) begin
      round_clamp = value[23:0];
    end else begin
      round_clamp = halved;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Normaliser operand, leading-zero count and left shift
  logic [30:0] c_magnitude;
  logic [31:0] normalise_operand;
  logic [31:0] normalised;

  assign c_magnitude = (c_re[30:0] ^ {31{c_re[31]}}) | (c_im[30:0] ^ {31{c_im[31]}});

  always_comb begin
    case (state)
      LAMBDA_COUNT, LAMBDA_SHIFT: normalise_operand = {lambda, 16'd0};
      P_COUNT, P_SHIFT:           normalise_operand = p_word;
      C_COUNT:                    normalise_operand = {c_magnitude, 1'b1};
      C_SHIFT_RE:                 normalise_operand = c_re;
      default:                    normalise_operand = c_im;
    endcase
  end

  assign normalised = normalise_operand << norm_count;

  // Bin classes
  logic bin_divides;
  logic bin_last;
  logic p_zero;
  logic c_zero;

  assign bin_divides = (bin <= 8'd64) || (bin >= 8'd192);
  assign bin_last = (bin == 8'd255);
  assign p_zero = (p_word == 32'd0);
  assign c_zero = (c_re == 32'd0) && (c_im == 32'd0);

  // H keeps product bits 41:18, so its larger part lies in [2^21, 2^23)
  logic signed [9:0] response_exponent;

  assign response_exponent = 10'sd26 - $signed({5'd0, c_shift}) + q_exponent;

  // Squares as h * (h >>> 5), never negative
  // This adder and the multiplier's are eq_fast_adder instances, as in
  // eq_butterfly: mapped flat, the multiplier's became a 36-level carry
  // chain, the worst path of the block at global route.
  logic signed [42:0] square_sum;
  logic [42:0] square_total;

  eq_fast_adder #(.WIDTH(43)) u_square_adder (
    .a   (product_second ? accumulator : 43'sd0),
    .b   (43'(product)),
    .sum (square_total)
  );
  assign square_sum = $signed(square_total);

  // Alignment against lambda
  logic signed [9:0] align_difference;
  logic        align_swap_next;
  logic [42:0] lambda_term;

  assign align_swap_next = !lambda_zero && (sum_exponent < lambda_exponent);
  assign align_difference = align_swap_next ? (lambda_exponent - sum_exponent) : (sum_exponent - lambda_exponent);
  assign lambda_term = {1'b0, lambda_mantissa, 26'd0};

  function automatic logic [5:0] saturate_amount(input logic signed [9:0] amount);
    if (amount < 10'sd0 || amount > 10'sd63) begin
      saturate_amount = 6'd63;
    end else begin
      saturate_amount = amount[5:0];
    end
  endfunction

  // Right shifter for the alignment and the output scaling
  logic signed [42:0] shift_operand;

  always_comb begin
    case (state)
      ALIGN_SHIFT: shift_operand = align_swap ? accumulator : $signed(lambda_term);
      default:     shift_operand = 43'(product);
    endcase
  end

  // Denominator mantissa; the sum lies in [2^37, 2^43)
  logic [23:0] denominator_mantissa;
  logic signed [9:0] denominator_offset;

  always_comb begin
    if (accumulator[42]) begin
      denominator_mantissa = accumulator[42:19];
      denominator_offset = 10'sd19;
    end else if (accumulator[41]) begin
      denominator_mantissa = accumulator[41:18];
      denominator_offset = 10'sd18;
    end else if (accumulator[40]) begin
      denominator_mantissa = accumulator[40:17];
      denominator_offset = 10'sd17;
    end else if (accumulator[39]) begin
      denominator_mantissa = accumulator[39:16];
      denominator_offset = 10'sd16;
    end else if (accumulator[38]) begin
      denominator_mantissa = accumulator[38:15];
      denominator_offset = 10'sd15;
    end else begin
      denominator_mantissa = accumulator[37:14];
      denominator_offset = 10'sd14;
    end
  end

  // Output scaling
  logic signed [9:0] output_exponent;
  logic [23:0] gain_word;

  assign output_exponent = 10'sd23 + d_exponent - h_exponent;
  assign gain_word = round_clamp(shift_result, output_direct);

  // Multiplier operand selection
  always_comb begin
    multiply_issue = 1'b0;
    multiply_issue_second = 1'b0;
    multiply_a_next = h_re;
    multiply_b_next = $signed({1'b0, quotient});
    case (state)
      RECIPROCAL_P: begin
        multiply_issue = (divide_count == 5'd0);
        multiply_issue_second = 1'b1;
        multiply_a_next = $signed({8'd0, weight(bin)});
      end
      RESPONSE_RE: begin
        multiply_issue = 1'b1;
        multiply_a_next = $signed(c_re[31:8]);
      end
      RESPONSE_IM: begin
        multiply_issue = multiply_ready;
        multiply_issue_second = 1'b1;
        multiply_a_next = $signed(c_im[31:8]);
      end
      SQUARE_RE: begin
        multiply_issue = 1'b1;
        multiply_b_next = 19'(h_re >>> 5);
      end
      SQUARE_IM: begin
        multiply_issue = multiply_ready;
        multiply_issue_second = 1'b1;
        multiply_a_next = h_im;
        multiply_b_next = 19'(h_im >>> 5);
      end
      RECIPROCAL_D: begin
        multiply_issue = (divide_count == 5'd0);
      end
      GAIN_IM: begin
        multiply_issue = multiply_ready;
        multiply_issue_second = 1'b1;
        multiply_a_next = h_im;
      end
      default: begin
      end
    endcase
  end

  // Serial multiplier, 24-bit by 19-bit signed, one 7-bit chunk of b a cycle
  // from the top (Horner). A product takes three cycles and is valid for one
  // cycle, four cycles after its issue; a new product may issue every third cycle.
  assign multiply_ready = !run_high && !run_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_high <= 1'b0;
      run_middle <= 1'b0;
      run_low <= 1'b0;
      partial_high <= 1'b0;
      partial_middle <= 1'b0;
      partial_low <= 1'b0;
      product_valid <= 1'b0;
      second_high <= 1'b0;
      second_middle <= 1'b0;
      second_low <= 1'b0;
      partial_second <= 1'b0;
      product_second <= 1'b0;
    end else begin
      run_high <= multiply_issue;
      run_middle <= run_high;
      run_low <= run_middle;
      partial_high <= run_high;
      partial_middle <= run_middle;
      partial_low <= run_low;
      product_valid <= partial_low;
      second_high <= multiply_issue_second;
      second_middle <= second_high;
      second_low <= second_middle;
      partial_second <= second_low;
      product_second <= partial_second;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_issue) begin
      multiply_a <= multiply_a_next;
      multiply_b_low <= multiply_b_next[11:0];
    end

    // The chunk for the next cycle is chosen a cycle early, so the partial
    // product starts from a flop and not from the run decode.
    if (multiply_issue) begin
      multiply_chunk <= multiply_b_next[18:12];
    end else if (run_high) begin
      multiply_chunk <= $signed({1'b0, multiply_b_low[11:6]});
    end else begin
      multiply_chunk <= $signed({1'b0, multiply_b_low[5:0]});
    end

    partial <= multiply_a * multiply_chunk;
    if (partial_high) begin
      product <= 42'(partial);
    end else if (partial_middle || partial_low) begin
      product <= $signed(product_total);
    end
  end

  eq_fast_adder #(.WIDTH(42)) u_product_adder (
    .a   (product <<< 6),
    .b   (42'(partial)),
    .sum (product_total)
  );

  // Transform addressing: stage s pairs p and p + 2^s with bit s of p clear
  logic [7:0] low_mask;
  logic [7:0] pair_position;
  logic [7:0] pair_offset;
  logic [6:0] pair_twiddle;

  assign low_mask = (8'd1 << stage) - 8'd1;
  assign pair_offset = 8'd1 << stage;
  assign pair_position = ({pair, 1'b0} & ~(low_mask | pair_offset)) | ({1'b0, pair} & low_mask);
  assign pair_twiddle = (pair & low_mask[6:0]) << (3'd7 - stage);

  logic [47:0] source_data;
  logic        results_accepted;
  logic        transform_empty;

  assign source_data = read_h_2 ? h_data : g_data;
  assign results_accepted = butterfly_out_valid && butterfly_grant;
  assign transform_empty = !read_valid_0 && !read_valid_1 && !read_valid_2 && !butterfly_valid
                           && (in_flight == 2'd0) && !diff_pending;

  // Tap targets from the transform output
  logic signed [23:0] tap_re;
  logic signed [23:0] tap_im;
  logic signed [19:0] tap_re_rounded;
  logic signed [19:0] tap_im_rounded;

  assign tap_re = g_data[23:0];
  assign tap_im = g_data[47:24];
  assign tap_re_rounded = 20'((25'(tap_re) + 25'sd16) >>> 5);
  assign tap_im_rounded = 20'((25'sd16 - 25'(tap_im)) >>> 5);

  // Cancel applies everywhere except the tap window
  logic cancel_now;

  assign cancel_now = cancel && (state != IDLE) && (state != TAP_READ) && (state != TAP_SEND)
                      && (state != CANCEL_DRAIN);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      step_out <= 4'd0;
      bin <= 8'd0;
      unit_pass <= 1'b0;
      accumulator_read_valid <= 1'b0;
      butterfly_request <= 1'b0;
      divide_count <= 5'd0;
      stage <= 3'd0;
      pair <= 7'd0;
      pair_second <= 1'b0;
      in_flight <= 2'd0;
      diff_pending <= 1'b0;
      tap_count <= 5'd0;
      h_enable <= 1'b0;
      h_write <= 1'b0;
      g_enable <= 1'b0;
      g_write <= 1'b0;
      read_valid_0 <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_first_0 <= 1'b0;
      read_first_1 <= 1'b0;
      read_first_2 <= 1'b0;
      read_h_0 <= 1'b0;
      read_h_1 <= 1'b0;
      read_h_2 <= 1'b0;
      read_tap_0 <= 1'b0;
      read_tap_1 <= 1'b0;
      read_tap_2 <= 1'b0;
      butterfly_valid <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      accumulator_read_valid <= 1'b0;
      h_enable <= 1'b0;
      h_write <= 1'b0;
      g_enable <= 1'b0;
      g_write <= 1'b0;
      read_valid_0 <= 1'b0;
      read_valid_1 <= read_valid_0;
      read_valid_2 <= read_valid_1;
      read_first_1 <= read_first_0;
      read_first_2 <= read_first_1;
      read_h_1 <= read_h_0;
      read_h_2 <= read_h_1;
      read_tap_1 <= read_tap_0;
      read_tap_2 <= read_tap_1;
      butterfly_valid <= 1'b0;
      target_valid <= 1'b0;
      if (state == FFT_READ) begin
        read_first_0 <= !pair_second;
        read_h_0 <= stage[0];
        read_tap_0 <= 1'b0;
      end else if (state == TAP_READ) begin
        read_first_0 <= 1'b0;
        read_h_0 <= 1'b0;
        read_tap_0 <= 1'b1;
      end

      // Reciprocal steps
      if (divide_start) begin
        divide_count <= 5'd18;
      end else if (divide_count != 5'd0) begin
        divide_count <= divide_count - 5'd1;
      end

      // Butterflies in flight
      case ({butterfly_valid, results_accepted})
        2'b10:   in_flight <= in_flight + 2'd1;
        2'b01:   in_flight <= in_flight - 2'd1;
        default: in_flight <= in_flight;
      endcase

      // Operands and targets from the read pipeline
      if (read_valid_2 && read_tap_2) begin
        target_valid <= 1'b1;
        tap_count <= tap_count + 5'd1;
      end
      if (read_valid_2 && !read_tap_2 && !read_first_2) begin
        butterfly_valid <= 1'b1;
      end

      // Results back to the destination memory
      if (diff_pending) begin
        diff_pending <= 1'b0;
        if (stage[0]) begin
          g_enable <= 1'b1;
          g_write <= 1'b1;
        end else begin
          h_enable <= 1'b1;
          h_write <= 1'b1;
        end
      end else if (results_accepted && state != CANCEL_DRAIN) begin
        diff_pending <= 1'b1;
        if (stage[0]) begin
          g_enable <= 1'b1;
          g_write <= 1'b1;
        end else begin
          h_enable <= 1'b1;
          h_write <= 1'b1;
        end
      end

      // A cancelled transform keeps its request until the butterflies in flight
      // are back, so their results never reach the other user.
      if (cancel_now) begin
        accumulator_read_valid <= 1'b0;
        if (state == FFT_READ || state == FFT_DRAIN) begin
          state <= CANCEL_DRAIN;
        end else begin
          state <= IDLE;
          busy <= 1'b0;
          butterfly_request <= 1'b0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (start && !cancel) begin
              state <= LAMBDA_COUNT;
              busy <= 1'b1;
              step_out <= step;
            end
          end

          // Unit response first, which gives 1/(1 + lambda)
          LAMBDA_COUNT: begin
            state <= LAMBDA_SHIFT;
          end
          LAMBDA_SHIFT: begin
            state <= SQUARE_RE;
            unit_pass <= 1'b1;
          end

          BIN: begin
            if (bin_divides) begin
              state <= READ_WAIT;
              accumulator_read_valid <= 1'b1;
            end else begin
              g_enable <= 1'b1;
              g_write <= 1'b1;
              bin <= bin + 8'd1;
              state <= bin_last ? FFT_REQUEST : BIN;
            end
          end
          READ_WAIT: begin
            if (accumulator_read_data_valid) begin
              state <= P_COUNT;
            end
          end
          // P = 0 takes 1/(1 + lambda). C = 0 gives G* = 0, which is also the
          // value taken for the undefined case of C = 0 with lambda = 0.
          P_COUNT: begin
            if (p_zero || c_zero) begin
              g_enable <= 1'b1;
              g_write <= 1'b1;
              bin <= bin + 8'd1;
              state <= bin_last ? FFT_REQUEST : BIN;
            end else begin
              state <= P_SHIFT;
            end
          end
          P_SHIFT:       state <= C_COUNT;
          C_COUNT:       state <= C_SHIFT_RE;
          C_SHIFT_RE:    state <= C_SHIFT_IM;
          C_SHIFT_IM:    state <= RECIPROCAL_P;
          RECIPROCAL_P: begin
            if (divide_count == 5'd0) begin
              state <= PRODUCT_Q;
            end
          end
          PRODUCT_Q: begin
            if (product_valid) begin
              state <= RESPONSE_RE;
            end
          end
          RESPONSE_RE:   state <= RESPONSE_IM;
          RESPONSE_IM: begin
            if (multiply_ready) begin
              state <= PRODUCT_H;
            end
          end
          PRODUCT_H: begin
            if (product_valid && product_second) begin
              state <= SQUARE_RE;
            end
          end
          SQUARE_RE:     state <= SQUARE_IM;
          SQUARE_IM: begin
            if (multiply_ready) begin
              state <= PRODUCT_S;
            end
          end
          PRODUCT_S: begin
            if (product_valid && product_second) begin
              state <= ALIGN_COMPARE;
            end
          end
          ALIGN_COMPARE: state <= ALIGN_SHIFT;
          ALIGN_SHIFT:   state <= ALIGN_ADD;
          ALIGN_ADD:     state <= DENOMINATOR;
          DENOMINATOR:   state <= RECIPROCAL_D;
          RECIPROCAL_D: begin
            if (divide_count == 5'd0) begin
              state <= GAIN_IM;
            end
          end
          GAIN_IM: begin
            if (multiply_ready) begin
              state <= PRODUCT_G;
            end
          end
          PRODUCT_G: begin
            if (product_valid && product_second) begin
              state <= OUTPUT_DONE;
            end
          end
          OUTPUT_DONE: begin
            if (unit_pass) begin
              unit_pass <= 1'b0;
              bin <= 8'd0;
              state <= BIN;
            end else begin
              g_enable <= 1'b1;
              g_write <= 1'b1;
              bin <= bin + 8'd1;
              state <= bin_last ? FFT_REQUEST : BIN;
            end
          end

          // Inverse transform on the butterfly
          FFT_REQUEST: begin
            butterfly_request <= 1'b1;
            if (butterfly_grant && butterfly_request) begin
              state <= FFT_READ;
              stage <= 3'd0;
              pair <= 7'd0;
              pair_second <= 1'b0;
            end
          end
          FFT_READ: begin
            read_valid_0 <= 1'b1;
            pair_second <= !pair_second;
            if (stage[0]) begin
              h_enable <= 1'b1;
            end else begin
              g_enable <= 1'b1;
            end
            if (pair_second) begin
              pair <= pair + 7'd1;
              if (pair == 7'd127) begin
                state <= FFT_DRAIN;
              end
            end
          end
          FFT_DRAIN: begin
            if (transform_empty) begin
              if (stage == 3'd7) begin
                butterfly_request <= 1'b0;
                state <= TAP_WAIT;
              end else begin
                stage <= stage + 3'd1;
                state <= FFT_READ;
              end
            end
          end
          CANCEL_DRAIN: begin
            if (in_flight == 2'd0 && !butterfly_valid) begin
              butterfly_request <= 1'b0;
              busy <= 1'b0;
              state <= IDLE;
            end
          end

          // The targets wait until the previous set has been swapped into the
          // FIR, since loading them rewrites its shadow taps. The wait can be
          // cancelled, as no target has left yet.
          TAP_WAIT: begin
            if (!tap_loop_busy) begin
              tap_count <= 5'd0;
              pair <= 7'd0;
              state <= TAP_READ;
            end
          end

          // Tap window
          TAP_READ: begin
            read_valid_0 <= 1'b1;
            g_enable <= 1'b1;
            pair <= pair + 7'd1;
            if (pair == 7'(NUM_TAPS - 1)) begin
              state <= TAP_SEND;
            end
          end
          TAP_SEND: begin
            if (target_valid && target_index == 5'(NUM_TAPS - 1)) begin
              busy <= 1'b0;
              done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end

      // Pipeline flush on cancel
      if (state == CANCEL_DRAIN || cancel_now) begin
        read_valid_0 <= 1'b0;
        read_valid_1 <= 1'b0;
        read_valid_2 <= 1'b0;
        butterfly_valid <= 1'b0;
      end
    end
  end

  assign divide_start = (state == P_SHIFT) || (state == DENOMINATOR);
  assign trial = {remainder, 1'b1} - {1'b0, p_word[31:8]};

  // Datapath registers without reset: each is written before it is read
  always_ff @(posedge clk) begin
    // Operand capture
    if (state == READ_WAIT && accumulator_read_data_valid) begin
      c_re <= accumulator_read_c_re;
      c_im <= accumulator_read_c_im;
      p_word <= accumulator_read_p;
    end

    // Normaliser
    if (state == LAMBDA_COUNT || state == P_COUNT || state == C_COUNT) begin
      norm_count <= leading_zeros(normalise_operand);
    end
    if (state == LAMBDA_COUNT) begin
      lambda_zero <= (lambda == 16'd0);
    end
    if (state == LAMBDA_SHIFT) begin
      lambda_mantissa <= normalised[31:16];
      lambda_exponent <= -10'sd42 - $signed({5'd0, norm_count});
      h_re <= 24'sd4194304;
      h_im <= 24'sd0;
      h_exponent <= -10'sd22;
    end
    if (state == P_SHIFT) begin
      p_word <= normalised;
      p_shift <= norm_count;
    end
    if (state == C_SHIFT_RE) begin
      c_re <= normalised;
    end
    if (state == C_SHIFT_IM) begin
      c_im <= normalised;
      c_shift <= norm_count;
    end

    // Reciprocal of p_word[31:8], 18 quotient bits of (2^41 - 1) / divisor
    if (divide_start) begin
      remainder <= 24'h7fffff;
      quotient <= 18'd0;
    end else if (divide_count != 5'd0) begin
      if (!trial[24]) begin
        remainder <= trial[23:0];
        quotient <= {quotient[16:0], 1'b1};
      end else begin
        remainder <= {remainder[22:0], 1'b1};
        quotient <= {quotient[16:0], 1'b0};
      end
    end else if (state == PRODUCT_Q && product_valid) begin
      // w / P, normalised to 18 bits in place of the reciprocal
      if (product[32]) begin
        quotient <= product[32:15];
        q_exponent <= $signed({5'd0, p_shift}) - 10'sd48;
      end else begin
        quotient <= product[31:14];
        q_exponent <= $signed({5'd0, p_shift}) - 10'sd49;
      end
    end

    // Response H
    if (state == PRODUCT_H && product_valid) begin
      if (!product_second) begin
        h_re <= product[41:18];
      end else begin
        h_im <= product[41:18];
        h_exponent <= response_exponent;
      end
    end

    // |H|^2, then |H|^2 + lambda
    if (state == PRODUCT_S && product_valid) begin
      accumulator <= square_sum;
      sum_exponent <= 10'sd2 * h_exponent + 10'sd5;
    end
    if (state == ALIGN_COMPARE) begin
      align_swap <= align_swap_next;
      shift_amount <= saturate_amount(align_difference);
      d_exponent <= align_swap_next ? lambda_exponent : sum_exponent;
    end
    if (state == ALIGN_SHIFT || (state == PRODUCT_G && product_valid)) begin
      shift_result <= shift_operand >>> shift_amount;
    end
    if (state == ALIGN_ADD) begin
      accumulator <= (align_swap ? $signed(lambda_term) : accumulator) + shift_result;
    end
    if (state == DENOMINATOR) begin
      p_word[31:8] <= denominator_mantissa;
      d_exponent <= d_exponent + denominator_offset;
    end

    // G* = H / D, scaled to 1.0 = 2^18 as each product arrives
    if (state == RECIPROCAL_D) begin
      output_direct <= (output_exponent <= 10'sd0);
      shift_amount <= (output_exponent <= 10'sd0) ? 6'd0 : saturate_amount(output_exponent - 10'sd1);
    end
    if (state == OUTPUT_DONE && unit_pass) begin
      unit_gain <= write_data[18:0];
    end
  end

  // Memory addresses and the twiddle index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_address <= 8'd0;
      h_address <= 8'd0;
      twiddle_index <= 7'd0;
    end else begin
      // Gains at bitrev8(k)
      if ((state == BIN && !bin_divides) || state == P_COUNT || state == OUTPUT_DONE) begin
        g_address <= bit_reverse(bin);
      end

      // Transform reads
      if (state == FFT_READ) begin
        if (stage[0]) begin
          h_address <= pair_second ? (pair_position | pair_offset) : pair_position;
        end else begin
          g_address <= pair_second ? (pair_position | pair_offset) : pair_position;
        end
        if (pair_second) begin
          twiddle_index <= pair_twiddle;
        end
      end
      if (state == TAP_READ) begin
        g_address <= 8'(pair) - 8'(CENTRE);
      end

      // Results: sum to p, difference to p + 2^s one cycle later
      if (diff_pending) begin
        if (stage[0]) begin
          g_address <= g_address | pair_offset;
        end else begin
          h_address <= h_address | pair_offset;
        end
      end else if (results_accepted) begin
        if (stage[0]) begin
          g_address <= butterfly_out_tag[7:0];
        end else begin
          h_address <= butterfly_out_tag[7:0];
        end
      end
    end
  end

  // Write data, butterfly operands and targets
  always_ff @(posedge clk) begin
    if (state == BIN && !bin_divides) begin
      write_data <= {29'd0, unit_gain};
    end
    if (state == P_COUNT) begin
      write_data <= {29'd0, p_zero ? unit_gain : 19'd0};
    end
    if (state == PRODUCT_G && product_valid && product_second) begin
      write_data[23:0] <= gain_word;
    end
    if (state == OUTPUT_DONE) begin
      write_data[47:24] <= gain_word;
    end
    if (diff_pending) begin
      write_data <= diff_hold;
    end else if (results_accepted) begin
      write_data <= {butterfly_sum_im, butterfly_sum_re};
      diff_hold <= {butterfly_diff_im, butterfly_diff_re};
    end

    // SRAM outputs straight into flops; each word holds until the next read
    h_data <= h_read_data;
    g_data <= g_read_data;

    // Butterfly operands
    if (state == FFT_READ && pair_second) begin
      pending_position <= pair_position;
    end
    if (read_valid_2 && !read_tap_2 && read_first_2) begin
      butterfly_a_re <= source_data[23:0];
      butterfly_a_im <= source_data[47:24];
      butterfly_w_re <= twiddle_re;
      butterfly_w_im <= twiddle_im;
      tag_position <= pending_position;
    end
    if (read_valid_2 && !read_tap_2 && !read_first_2) begin
      butterfly_b_re <= source_data[23:0];
      butterfly_b_im <= source_data[47:24];
    end

    // Targets
    if (read_valid_2 && read_tap_2) begin
      target_index <= tap_count;
      target_i <= saturate16(tap_re_rounded);
      target_q <= saturate16(tap_im_rounded);
    end
  end

  assign accumulator_read_bin = bin;
  assign butterfly_product = 1'b0;
  assign butterfly_tag = {8'd0, tag_position};
  assign h_write_data = write_data;
  assign g_write_data = write_data;

endmodule
