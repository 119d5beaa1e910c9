// Forward transforms and cross-spectrum pass of one window on the common
// butterfly. A window job runs the received transform in the rx banks and the
// reference transform in the ref banks, each radix-2 decimation in time with
// stage 0 reading the capture buffer, then reads bin k of both and sends
// Y * conj(X) and |X|^2 to the accumulator. Results are written back by their
// tags, and each stage waits until every result of the one before is written.
module eq_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,
  input  logic [1:0]  capture_ready,
  output logic [1:0]  capture_release,
  output logic        capture_read_valid,
  output logic        capture_read_buffer,
  output logic        capture_read_reference,
  output logic [7:0]  capture_read_address_a,
  output logic [7:0]  capture_read_address_b,
  // Stage-0 words return at a fixed point of the read pipeline.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        capture_read_data_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] capture_read_a_re,
  input  logic [15:0] capture_read_a_im,
  input  logic [15:0] capture_read_b_re,
  input  logic [15:0] capture_read_b_im,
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
  // Forward data never leaves 16 bits, so only the low half of each sum and
  // difference is written back, and the accumulator takes product bits 37 to 6.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] butterfly_out_tag,
  input  logic [23:0] butterfly_sum_re,
  input  logic [23:0] butterfly_sum_im,
  input  logic [23:0] butterfly_diff_re,
  input  logic [23:0] butterfly_diff_im,
  input  logic [40:0] butterfly_product_re,
  input  logic [40:0] butterfly_product_im,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        accumulate_valid,
  output logic        accumulate_power,
  output logic [7:0]  accumulate_bin,
  output logic [31:0] accumulate_re,
  output logic [31:0] accumulate_im,
  output logic        pass_start,
  output logic        pass_done,
  output logic        busy,
  input  logic [6:0]  twiddle_index,
  output logic [15:0] twiddle_re,
  output logic [15:0] twiddle_im,
  output logic        rx0_a_enable,
  output logic        rx0_a_write,
  output logic [7:0]  rx0_a_address,
  output logic [31:0] rx0_a_write_data,
  input  logic [31:0] rx0_a_read_data,
  output logic        rx0_b_enable,
  output logic        rx0_b_write,
  output logic [7:0]  rx0_b_address,
  output logic [31:0] rx0_b_write_data,
  // Port B of every working bank only writes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rx0_b_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rx1_a_enable,
  output logic        rx1_a_write,
  output logic [7:0]  rx1_a_address,
  output logic [31:0] rx1_a_write_data,
  input  logic [31:0] rx1_a_read_data,
  output logic        rx1_b_enable,
  output logic        rx1_b_write,
  output logic [7:0]  rx1_b_address,
  output logic [31:0] rx1_b_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rx1_b_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ref0_a_enable,
  output logic        ref0_a_write,
  output logic [7:0]  ref0_a_address,
  output logic [31:0] ref0_a_write_data,
  input  logic [31:0] ref0_a_read_data,
  output logic        ref0_b_enable,
  output logic        ref0_b_write,
  output logic [7:0]  ref0_b_address,
  output logic [31:0] ref0_b_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ref0_b_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ref1_a_enable,
  output logic        ref1_a_write,
  output logic [7:0]  ref1_a_address,
  output logic [31:0] ref1_a_write_data,
  input  logic [31:0] ref1_a_read_data,
  output logic        ref1_b_enable,
  output logic        ref1_b_write,
  output logic [7:0]  ref1_b_address,
  output logic [31:0] ref1_b_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ref1_b_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Twiddle table, W(t) = exp(-2*pi*i*t/256) in units of 2^-14, as {im, re}
  function automatic logic [31:0] twiddle(input logic [6:0] index);
    logic [31:0] result;
    case (index)
      7'd0: result = {16'sd0, 16'sd16384};
      7'd1: result = {-16'sd402, 16'sd16379};
      7'd2: result = {-16'sd804, 16'sd16364};
      7'd3: result = {-16'sd1205, 16'sd16340};
      7'd4: result = {-16'sd1606, 16'sd16305};
      7'd5: result = {-16'sd2006, 16'sd16261};
      7'd6: result = {-16'sd2404, 16'sd16207};
      7'd7: result = {-16'sd2801, 16'sd16143};
      7'd8: result = {-16'sd3196, 16'sd16069};
      7'd9: result = {-16'sd3590, 16'sd15986};
      7'd10: result = {-16'sd3981, 16'sd15893};
      7'd11: result = {-16'sd4370, 16'sd15791};
      7'd12: result = {-16'sd4756, 16'sd15679};
      7'd13: result = {-16'sd5139, 16'sd15557};
      7'd14: result = {-16'sd5520, 16'sd15426};
      7'd15: result = {-16'sd5897, 16'sd15286};
      7'd16: result = {-16'sd6270, 16'sd15137};
      7'd17: result = {-16'sd6639, 16'sd14978};
      7'd18: result = {-16'sd7005, 16'sd14811};
      7'd19: result = {-16'sd7366, 16'sd14635};
      7'd20: result = {-16'sd7723, 16'sd14449};
      7'd21: result = {-16'sd8076, 16'sd14256};
      7'd22: result = {-16'sd8423, 16'sd14053};
      7'd23: result = {-16'sd8765, 16'sd13842};
      7'd24: result = {-16'sd9102, 16'sd13623};
      7'd25: result = {-16'sd9434, 16'sd13395};
      7'd26: result = {-16'sd9760, 16'sd13160};
      7'd27: result = {-16'sd10080, 16'sd12916};
      7'd28: result = {-16'sd10394, 16'sd12665};
      7'd29: result = {-16'sd10702, 16'sd12406};
      7'd30: result = {-16'sd11003, 16'sd12140};
      7'd31: result = {-16'sd11297, 16'sd11866};
      7'd32: result = {-16'sd11585, 16'sd11585};
      7'd33: result = {-16'sd11866, 16'sd11297};
      7'd34: result = {-16'sd12140, 16'sd11003};
      7'd35: result = {-16'sd12406, 16'sd10702};
      7'd36: result = {-16'sd12665, 16'sd10394};
      7'd37: result = {-16'sd12916, 16'sd10080};
      7'd38: result = {-16'sd13160, 16'sd9760};
      7'd39: result = {-16'sd13395, 16'sd9434};
      7'd40: result = {-16'sd13623, 16'sd9102};
      7'd41: result = {-16'sd13842, 16'sd8765};
      7'd42: result = {-16'sd14053, 16'sd8423};
      7'd43: result = {-16'sd14256, 16'sd8076};
      7'd44: result = {-16'sd14449, 16'sd7723};
      7'd45: result = {-16'sd14635, 16'sd7366};
      7'd46: result = {-16'sd14811, 16'sd7005};
      7'd47: result = {-16'sd14978, 16'sd6639};
      7'd48: result = {-16'sd15137, 16'sd6270};
      7'd49: result = {-16'sd15286, 16'sd5897};
      7'd50: result = {-16'sd15426, 16'sd5520};
      7'd51: result = {-16'sd15557, 16'sd5139};
      7'd52: result = {-16'sd15679, 16'sd4756};
      7'd53: result = {-16'sd15791, 16'sd4370};
      7'd54: result = {-16'sd15893, 16'sd3981};
      7'd55: result = {-16'sd15986, 16'sd3590};
      7'd56: result = {-16'sd16069, 16'sd3196};
      7'd57: result = {-16'sd16143, 16'sd2801};
      7'd58: result = {-16'sd16207, 16'sd2404};
      7'd59: result = {-16'sd16261, 16'sd2006};
      7'd60: result = {-16'sd16305, 16'sd1606};
      7'd61: result = {-16'sd16340, 16'sd1205};
      7'd62: result = {-16'sd16364, 16'sd804};
      7'd63: result = {-16'sd16379, 16'sd402};
      7'd64: result = {-16'sd16384, 16'sd0};
      7'd65: result = {-16'sd16379, -16'sd402};
      7'd66: result = {-16'sd16364, -16'sd804};
      7'd67: result = {-16'sd16340, -16'sd1205};
      7'd68: result = {-16'sd16305, -16'sd1606};
      7'd69: result = {-16'sd16261, -16'sd2006};
      7'd70: result = {-16'sd16207, -16'sd2404};
      7'd71: result = {-16'sd16143, -16'sd2801};
      7'd72: result = {-16'sd16069, -16'sd3196};
      7'd73: result = {-16'sd15986, -16'sd3590};
      7'd74: result = {-16'sd15893, -16'sd3981};
      7'd75: result = {-16'sd15791, -16'sd4370};
      7'd76: result = {-16'sd15679, -16'sd4756};
      7'd77: result = {-16'sd15557, -16'sd5139};
      7'd78: result = {-16'sd15426, -16'sd5520};
      7'd79: result = {-16'sd15286, -16'sd5897};
      7'd80: result = {-16'sd15137, -16'sd6270};
      7'd81: result = {-16'sd14978, -16'sd6639};
      7'd82: result = {-16'sd14811, -16'sd7005};
      7'd83: result = {-16'sd14635, -16'sd7366};
      7'd84: result = {-16'sd14449, -16'sd7723};
      7'd85: result = {-16'sd14256, -16'sd8076};
      7'd86: result = {-16'sd14053, -16'sd8423};
      7'd87: result = {-16'sd13842, -16'sd8765};
      7'd88: result = {-16'sd13623, -16'sd9102};
      7'd89: result = {-16'sd13395, -16'sd9434};
      7'd90: result = {-16'sd13160, -16'sd9760};
      7'd91: result = {-16'sd12916, -16'sd10080};
      7'd92: result = {-16'sd12665, -16'sd10394};
      7'd93: result = {-16'sd12406, -16'sd10702};
      7'd94: result = {-16'sd12140, -16'sd11003};
      7'd95: result = {-16'sd11866, -16'sd11297};
      7'd96: result = {-16'sd11585, -16'sd11585};
      7'd97: result = {-16'sd11297, -16'sd11866};
      7'd98: result = {-16'sd11003, -16'sd12140};
      7'd99: result = {-16'sd10702, -16'sd12406};
      7'd100: result = {-16'sd10394, -16'sd12665};
      7'd101: result = {-16'sd10080, -16'sd12916};
      7'd102: result = {-16'sd9760, -16'sd13160};
      7'd103: result = {-16'sd9434, -16'sd13395};
      7'd104: result = {-16'sd9102, -16'sd13623};
      7'd105: result = {-16'sd8765, -16'sd13842};
      7'd106: result = {-16'sd8423, -16'sd14053};
      7'd107: result = {-16'sd8076, -16'sd14256};
      7'd108: result = {-16'sd7723, -16'sd14449};
      7'd109: result = {-16'sd7366, -16'sd14635};
      7'd110: result = {-16'sd7005, -16'sd14811};
      7'd111: result = {-16'sd6639, -16'sd14978};
      7'd112: result = {-16'sd6270, -16'sd15137};
      7'd113: result = {-16'sd5897, -16'sd15286};
      7'd114: result = {-16'sd5520, -16'sd15426};
      7'd115: result = {-16'sd5139, -16'sd15557};
      7'd116: result = {-16'sd4756, -16'sd15679};
      7'd117: result = {-16'sd4370, -16'sd15791};
      7'd118: result = {-16'sd3981, -16'sd15893};
      7'd119: result = {-16'sd3590, -16'sd15986};
      7'd120: result = {-16'sd3196, -16'sd16069};
      7'd121: result = {-16'sd2801, -16'sd16143};
      7'd122: result = {-16'sd2404, -16'sd16207};
      7'd123: result = {-16'sd2006, -16'sd16261};
      7'd124: result = {-16'sd1606, -16'sd16305};
      7'd125: result = {-16'sd1205, -16'sd16340};
      7'd126: result = {-16'sd804, -16'sd16364};
      7'd127: result = {-16'sd402, -16'sd16379};
      default: result = 32'd0;
    endcase
    return result;
  endfunction

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = value[6 - i];
    end
    return result;
  endfunction

  // Butterfly tag: position or bin in bits 7 to 0, then these fields
  localparam int TAG_STAGE = 8;
  localparam int TAG_REFERENCE = 11;
  localparam int TAG_PARITY = 12;
  localparam int TAG_CROSS = 13;
  localparam int TAG_POWER = 14;

  // Job sequencing
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT_GRANT = 2'd1,
    LAUNCH = 2'd2,
    DRAIN = 2'd3
  } job_state_t;

  typedef enum logic [1:0] {
    RECEIVED = 2'd0,
    REFERENCE = 2'd1,
    CROSS = 2'd2
  } pass_t;

  job_state_t state;
  pass_t      pass;
  logic [2:0] stage;
  logic [8:0] count;
  logic       buffer;
  logic       cancelled;
  logic [3:0] in_flight;
  logic       launch;
  logic       last_launch;
  logic       complete;
  logic       drained;
  logic [1:0] available;

  assign launch = (state == LAUNCH) && !cancel;
  assign last_launch = (pass == CROSS) ? (count == 9'd511) : (count[6:0] == 7'd127);
  assign drained = (in_flight == 4'd0);
  assign available = capture_ready & ~capture_release;
  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= RECEIVED;
      stage <= 3'd0;
      count <= 9'd0;
      buffer <= 1'b0;
      cancelled <= 1'b0;
      butterfly_request <= 1'b0;
      capture_release <= 2'b00;
      pass_start <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      capture_release <= 2'b00;
      pass_start <= 1'b0;
      pass_done <= 1'b0;
      case (state)
        IDLE: begin
          if (!cancel && (available != 2'b00)) begin
            state <= WAIT_GRANT;
            buffer <= !available[0];
            butterfly_request <= 1'b1;
          end
        end
        WAIT_GRANT: begin
          if (cancel) begin
            state <= IDLE;
            butterfly_request <= 1'b0;
          end else if (butterfly_grant) begin
            state <= LAUNCH;
            pass <= RECEIVED;
            stage <= 3'd0;
            count <= 9'd0;
          end
        end
        LAUNCH: begin
          if (cancel) begin
            state <= DRAIN;
            cancelled <= 1'b1;
          end else if (!last_launch) begin
            count <= count + 9'd1;
          end else if ((pass == RECEIVED) && (stage == 3'd7)) begin
            // The reference transform uses other banks, so it follows at once.
            pass <= REFERENCE;
            stage <= 3'd0;
            count <= 9'd0;
          end else begin
            state <= DRAIN;
            count <= 9'd0;
          end
        end
        DRAIN: begin
          if (cancel) begin
            cancelled <= 1'b1;
          end
          if (drained) begin
            if (cancelled || cancel) begin
              state <= IDLE;
              cancelled <= 1'b0;
              butterfly_request <= 1'b0;
            end else if (pass == CROSS) begin
              state <= IDLE;
              butterfly_request <= 1'b0;
              capture_release[buffer] <= 1'b1;
              pass_done <= 1'b1;
            end else if (stage == 3'd7) begin
              state <= LAUNCH;
              pass <= CROSS;
              pass_start <= 1'b1;
            end else begin
              state <= LAUNCH;
              stage <= stage + 3'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results in flight, from launch to write-back or accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, launch} - {3'd0, complete};
    end
  end

  // Launch: positions, twiddle index and tag of this cycle's butterfly
  logic [6:0]  index;
  logic [7:0]  low_mask;
  logic [7:0]  position;
  logic [7:0]  partner;
  logic        parity;
  logic [6:0]  twiddle_step;
  logic [15:0] launch_tag;
  logic        cross_read;

  assign index = count[6:0];
  assign low_mask = (8'd1 << stage) - 8'd1;
  assign twiddle_step = 7'(({1'b0, index} & low_mask) << (3'd7 - stage));

  always_comb begin
    if (pass == CROSS) begin
      position = count[8:1];
    end else if (stage == 3'd0) begin
      position = {bit_reverse(index), 1'b0};
    end else begin
      position = ({index, 1'b0} & ~(low_mask | (8'd1 << stage))) | ({1'b0, index} & low_mask);
    end
  end

  assign partner = position | (8'd1 << stage);
  assign parity = ^position;
  assign cross_read = (pass == CROSS) && !count[0];
  assign launch_tag = {1'b0, count[0] && (pass == CROSS), pass == CROSS, parity,
                      pass == REFERENCE, stage, position};

  // Read stage: memory and capture read ports
  logic       read_valid;
  logic [15:0] read_tag;
  logic [6:0] read_twiddle;
  logic [7:0] bank0_read_address;
  logic [7:0] bank1_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_read_valid <= 1'b0;
      rx0_a_enable <= 1'b0;
      rx1_a_enable <= 1'b0;
      ref0_a_enable <= 1'b0;
      ref1_a_enable <= 1'b0;
    end else begin
      read_valid <= launch;
      capture_read_valid <= launch && (pass != CROSS) && (stage == 3'd0);
      rx0_a_enable <= launch && (((pass == RECEIVED) && (stage != 3'd0)) || (cross_read && !parity));
      rx1_a_enable <= launch && (((pass == RECEIVED) && (stage != 3'd0)) || (cross_read && parity));
      ref0_a_enable <= launch && (((pass == REFERENCE) && (stage != 3'd0)) || (cross_read && !parity));
      ref1_a_enable <= launch && (((pass == REFERENCE) && (stage != 3'd0)) || (cross_read && parity));
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= launch_tag;
    read_twiddle <= twiddle_step;
    bank0_read_address <= parity ? partner : position;
    bank1_read_address <= parity ? position : partner;
    capture_read_buffer <= buffer;
    capture_read_reference <= (pass == REFERENCE);
    capture_read_address_a <= {1'b0, index};
    capture_read_address_b <= {1'b1, index};
  end

  assign rx0_a_write = 1'b0;
  assign rx0_a_address = bank0_read_address;
  assign rx0_a_write_data = 32'd0;
  assign rx1_a_write = 1'b0;
  assign rx1_a_address = bank1_read_address;
  assign rx1_a_write_data = 32'd0;
  assign ref0_a_write = 1'b0;
  assign ref0_a_address = bank0_read_address;
  assign ref0_a_write_data = 32'd0;
  assign ref1_a_write = 1'b0;
  assign ref1_a_address = bank1_read_address;
  assign ref1_a_write_data = 32'd0;

  // Read data stage: each word into a flop through one bank mux
  logic        data_valid;
  logic [15:0] data_tag;
  logic [6:0]  data_twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= read_tag;
    data_twiddle <= read_twiddle;
  end

  logic        word_valid;
  logic [15:0] word_tag;
  logic [6:0]  word_twiddle;
  logic [31:0] rx_a_word;
  logic [31:0] rx_b_word;
  logic [31:0] ref_a_word;
  logic [31:0] ref_b_word;
  logic        data_parity;

  assign data_parity = data_tag[TAG_PARITY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_tag <= data_tag;
    word_twiddle <= data_twiddle;
    rx_a_word <= data_parity ? rx1_a_read_data : rx0_a_read_data;
    rx_b_word <= data_parity ? rx0_a_read_data : rx1_a_read_data;
    ref_a_word <= data_parity ? ref1_a_read_data : ref0_a_read_data;
    ref_b_word <= data_parity ? ref0_a_read_data : ref1_a_read_data;
  end

  // Butterfly operands
  logic        operand_stage_zero;
  logic        operand_reference;
  logic        operand_cross;
  logic        operand_power;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;

  assign operand_cross = word_tag[TAG_CROSS];
  assign operand_power = word_tag[TAG_POWER];
  assign operand_reference = word_tag[TAG_REFERENCE];
  assign operand_stage_zero = !operand_cross && (word_tag[TAG_STAGE +: 3] == 3'd0);

  always_comb begin
    if (operand_stage_zero) begin
      operand_a = {capture_read_a_im, capture_read_a_re};
      operand_b = {capture_read_b_im, capture_read_b_re};
    end else if (operand_cross) begin
      operand_a = rx_a_word;
      operand_b = operand_power ? ref_a_word : rx_a_word;
    end else if (operand_reference) begin
      operand_a = ref_a_word;
      operand_b = ref_b_word;
    end else begin
      operand_a = rx_a_word;
      operand_b = rx_b_word;
    end
  end

  // conj(X) as the multiplier of both cross-spectrum products
  assign operand_w = operand_cross ? {-ref_a_word[31:16], ref_a_word[15:0]} : twiddle(word_twiddle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    butterfly_product <= operand_cross;
    butterfly_tag <= word_tag;
    a_re <= operand_a[15:0];
    a_im <= operand_a[31:16];
    b_re <= operand_b[15:0];
    b_im <= operand_b[31:16];
    butterfly_w_re <= operand_w[15:0];
    butterfly_w_im <= operand_w[31:16];
  end

  assign butterfly_a_re = {{8{a_re[15]}}, a_re};
  assign butterfly_a_im = {{8{a_im[15]}}, a_im};
  assign butterfly_b_re = {{8{b_re[15]}}, b_re};
  assign butterfly_b_im = {{8{b_im[15]}}, b_im};

  // Results
  logic [15:0] result_tag;

  assign result_tag = butterfly_out_tag;

  logic result_valid;
  logic result_write;
  logic result_cross;

  assign result_valid = butterfly_out_valid && butterfly_grant;
  assign result_cross = result_valid && result_tag[TAG_CROSS];
  assign result_write = result_valid && !result_tag[TAG_CROSS];

  // Cross-spectrum and power to the accumulator
  assign accumulate_valid = result_cross && !cancel && !cancelled;
  assign accumulate_power = result_tag[TAG_POWER];
  assign accumulate_bin = result_tag[7:0];
  assign accumulate_re = butterfly_product_re[37:6];
  assign accumulate_im = butterfly_product_im[37:6];

  // Write-back through port B: the sum to position p, the difference to p + 2^s
  logic        write_rx;
  logic        write_ref;
  logic [7:0]  bank0_write_address;
  logic [7:0]  bank1_write_address;
  logic [31:0] bank0_write_data;
  logic [31:0] bank1_write_data;
  logic [7:0]  result_position;
  logic [7:0]  result_partner;
  logic        result_parity;
  logic [31:0] result_sum;
  logic [31:0] result_diff;

  assign result_position = result_tag[7:0];
  assign result_partner = result_position | (8'd1 << result_tag[TAG_STAGE +: 3]);
  assign result_parity = result_tag[TAG_PARITY];
  assign result_sum = {butterfly_sum_im[15:0], butterfly_sum_re[15:0]};
  assign result_diff = {butterfly_diff_im[15:0], butterfly_diff_re[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_rx <= 1'b0;
      write_ref <= 1'b0;
    end else begin
      write_rx <= result_write && !result_tag[TAG_REFERENCE];
      write_ref <= result_write && result_tag[TAG_REFERENCE];
    end
  end

  always_ff @(posedge clk) begin
    bank0_write_address <= result_parity ? result_partner : result_position;
    bank1_write_address <= result_parity ? result_position : result_partner;
    bank0_write_data <= result_parity ? result_diff : result_sum;
    bank1_write_data <= result_parity ? result_sum : result_diff;
  end

  assign complete = write_rx || write_ref || result_cross;

  assign rx0_b_enable = write_rx;
  assign rx0_b_write = 1'b1;
  assign rx0_b_address = bank0_write_address;
  assign rx0_b_write_data = bank0_write_data;
  assign rx1_b_enable = write_rx;
  assign rx1_b_write = 1'b1;
  assign rx1_b_address = bank1_write_address;
  assign rx1_b_write_data = bank1_write_data;
  assign ref0_b_enable = write_ref;
  assign ref0_b_write = 1'b1;
  assign ref0_b_address = bank0_write_address;
  assign ref0_b_write_data = bank0_write_data;
  assign ref1_b_enable = write_ref;
  assign ref1_b_write = 1'b1;
  assign ref1_b_address = bank1_write_address;
  assign ref1_b_write_data = bank1_write_data;

  // Twiddle port of the solver
  assign {twiddle_im, twiddle_re} = twiddle(twiddle_index);

endmodule
