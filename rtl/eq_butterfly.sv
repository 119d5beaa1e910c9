// Complex butterfly used in turn by the forward transforms, the cross-spectrum
// pass and the solver's inverse FFT. It forms v = b * W and the rounded halves
// (a * 2^14 +/- v + 2^14) >>> 15 in three stages. Stage 1 Booth-codes W and
// compresses the 16 partial products of each part of v to a carry-save pair,
// stage 2 adds the pair, and stage 3 forms the sum and difference from bits
// 38 to 14 of v.
module eq_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  // Both results are formed every cycle, so the mode needs no decode here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               in_product,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        in_tag,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic               out_valid,
  output logic [15:0]        out_tag,
  output logic signed [23:0] sum_re,
  output logic signed [23:0] sum_im,
  output logic signed [23:0] diff_re,
  output logic signed [23:0] diff_im,
  output logic signed [40:0] product_re,
  output logic signed [40:0] product_im
);

  // Each partial product row keeps 25 bits with its sign bit inverted. Adding
  // this constant, -2^24 at the weight of every one of the 16 rows, restores
  // the sign extension.
  localparam logic [40:0] SIGN_OFFSET = 41'h155_5600_0000;

  // Radix-4 Booth row of multiplicand times one digit, negated when flip is set
  function automatic logic [40:0] booth_row(
    input logic [23:0] multiplicand,
    input logic [2:0]  digit,
    input logic        flip,
    input int          shift
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] magnitude;
    logic [24:0] selected;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] ^ flip;
    magnitude = one ? {multiplicand[23], multiplicand} : (two ? {multiplicand, 1'b0} : 25'd0);
    selected = magnitude ^ {25{negative}};
    return 41'({~selected[24], selected[23:0]}) << shift;
  endfunction

  function automatic logic [40:0] sum3(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [40:0] carry3(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Booth digits, three bits each with an implied zero below bit 0
  logic [16:0] w_re_digits;
  logic [16:0] w_im_digits;

  assign w_re_digits = {w_re, 1'b0};
  assign w_im_digits = {w_im, 1'b0};

  // Partial product rows: part 0 is b_re*w_re - b_im*w_im, part 1 is
  // b_re*w_im + b_im*w_re. Row k+1 of each product carries the +1 of digit k's
  // negation in its two free low bits, and the last two rows carry digit 7's.
  logic [40:0] rows [2][18];

  for (genvar k = 0; k < 8; k++) begin : g_rows
    logic [2:0] digit_re;
    logic [2:0] digit_im;

    assign digit_re = w_re_digits[2*k+2 -: 3];
    assign digit_im = w_im_digits[2*k+2 -: 3];

    if (k == 0) begin : g_first
      assign rows[0][0] = booth_row(b_re, digit_re, 1'b0, 0);
      assign rows[0][8] = booth_row(b_im, digit_im, 1'b1, 0);
      assign rows[1][0] = booth_row(b_re, digit_im, 1'b0, 0);
      assign rows[1][8] = booth_row(b_im, digit_re, 1'b0, 0);
    end else begin : g_next
      // Top bit of digit k-1, the sign of its row before any flip
      logic previous_re;
      logic previous_im;

      assign previous_re = w_re_digits[2*k];
      assign previous_im = w_im_digits[2*k];
      assign rows[0][k] = booth_row(b_re, digit_re, 1'b0, 2*k) | ({40'd0, previous_re} << (2*k - 2));
      assign rows[0][8+k] = booth_row(b_im, digit_im, 1'b1, 2*k) | ({40'd0, ~previous_im} << (2*k - 2));
      assign rows[1][k] = booth_row(b_re, digit_im, 1'b0, 2*k) | ({40'd0, previous_im} << (2*k - 2));
      assign rows[1][8+k] = booth_row(b_im, digit_re, 1'b0, 2*k) | ({40'd0, previous_re} << (2*k - 2));
    end
  end

  assign rows[0][16] = SIGN_OFFSET | ({40'd0, w_re[15]} << 14);
  assign rows[0][17] = {40'd0, ~w_im[15]} << 14;
  assign rows[1][16] = SIGN_OFFSET | ({40'd0, w_im[15]} << 14);
  assign rows[1][17] = {40'd0, w_re[15]} << 14;

  // Carry-save tree, 18 rows to 2 in six levels
  logic [40:0] level_1 [2][12];
  logic [40:0] level_2 [2][8];
  logic [40:0] level_3 [2][6];
  logic [40:0] level_4 [2][4];
  logic [40:0] level_5 [2][3];
  logic [40:0] level_6 [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_tree
    for (genvar g = 0; g < 6; g++) begin : g_level_1
      assign level_1[p][2*g] = sum3(rows[p][3*g], rows[p][3*g+1], rows[p][3*g+2]);
      assign level_1[p][2*g+1] = carry3(rows[p][3*g], rows[p][3*g+1], rows[p][3*g+2]);
    end

    for (genvar g = 0; g < 4; g++) begin : g_level_2
      assign level_2[p][2*g] = sum3(level_1[p][3*g], level_1[p][3*g+1], level_1[p][3*g+2]);
      assign level_2[p][2*g+1] = carry3(level_1[p][3*g], level_1[p][3*g+1], level_1[p][3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level_3
      assign level_3[p][2*g] = sum3(level_2[p][3*g], level_2[p][3*g+1], level_2[p][3*g+2]);
      assign level_3[p][2*g+1] = carry3(level_2[p][3*g], level_2[p][3*g+1], level_2[p][3*g+2]);
    end
    assign level_3[p][4] = level_2[p][6];
    assign level_3[p][5] = level_2[p][7];

    for (genvar g = 0; g < 2; g++) begin : g_level_4
      assign level_4[p][2*g] = sum3(level_3[p][3*g], level_3[p][3*g+1], level_3[p][3*g+2]);
      assign level_4[p][2*g+1] = carry3(level_3[p][3*g], level_3[p][3*g+1], level_3[p][3*g+2]);
    end

    assign level_5[p][0] = sum3(level_4[p][0], level_4[p][1], level_4[p][2]);
    assign level_5[p][1] = carry3(level_4[p][0], level_4[p][1], level_4[p][2]);
    assign level_5[p][2] = level_4[p][3];

    assign level_6[p][0] = sum3(level_5[p][0], level_5[p][1], level_5[p][2]);
    assign level_6[p][1] = carry3(level_5[p][0], level_5[p][1], level_5[p][2]);
  end

  // Stage 1: carry-save product
  logic               valid_1;
  logic [15:0]        tag_1;
  logic signed [23:0] a_re_1;
  logic signed [23:0] a_im_1;
  logic [40:0]        v_re_sum_1;
  logic [40:0]        v_re_carry_1;
  logic [40:0]        v_im_sum_1;
  logic [40:0]        v_im_carry_1;

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    a_re_1 <= a_re;
    a_im_1 <= a_im;
    v_re_sum_1 <= level_6[0][0];
    v_re_carry_1 <= level_6[0][1];
    v_im_sum_1 <= level_6[1][0];
    v_im_carry_1 <= level_6[1][1];
  end

  // Stage 2: complex product
  logic               valid_2;
  logic [15:0]        tag_2;
  logic signed [23:0] a_re_2;
  logic signed [23:0] a_im_2;
  logic signed [40:0] v_re_2;
  logic signed [40:0] v_im_2;
  logic               v_re_low_zero_2;
  logic               v_im_low_zero_2;

  // The two carry-propagate adders are modules of their own, which
  // synthesis maps apart from the rest: mapped flat, area recovery turned
  // them into 40-level carry chains, the worst paths after the FIR's.
  logic [40:0] v_re_total;
  logic [40:0] v_im_total;

  eq_fast_adder #(.WIDTH(41)) u_v_re_adder (.a(v_re_sum_1), .b(v_re_carry_1), .sum(v_re_total));
  eq_fast_adder #(.WIDTH(41)) u_v_im_adder (.a(v_im_sum_1), .b(v_im_carry_1), .sum(v_im_total));

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    a_re_2 <= a_re_1;
    a_im_2 <= a_im_1;
    v_re_2 <= v_re_total;
    v_im_2 <= v_im_total;
    v_re_low_zero_2 <= (v_re_sum_1[13:0] + v_re_carry_1[13:0] == 14'd0);
    v_im_low_zero_2 <= (v_im_sum_1[13:0] + v_im_carry_1[13:0] == 14'd0);
  end

  // Stage 3: rounded sum and difference
  // Bits 13 to 0 of v never carry into the sum. In the difference, -v carries
  // out of them only when they are all zero, so that carry comes from stage 2
  // and the rounding constant and the negation add 1 or 2 at bit 14.
  logic [24:0] a_re_wide;
  logic [24:0] a_im_wide;
  logic [24:0] v_re_upper;
  logic [24:0] v_im_upper;
  // Bit 0 of each result is the rounding bit and is dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] sum_re_upper;
  logic [24:0] sum_im_upper;
  logic [24:0] diff_re_upper;
  logic [24:0] diff_im_upper;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_re_wide = 25'(a_re_2);
  assign a_im_wide = 25'(a_im_2);
  assign v_re_upper = v_re_2[38:14];
  assign v_im_upper = v_im_2[38:14];
  assign sum_re_upper = a_re_wide + v_re_upper + 25'd1;
  assign sum_im_upper = a_im_wide + v_im_upper + 25'd1;
  assign diff_re_upper = a_re_wide + ~v_re_upper + {23'd0, v_re_low_zero_2, !v_re_low_zero_2};
  assign diff_im_upper = a_im_wide + ~v_im_upper + {23'd0, v_im_low_zero_2, !v_im_low_zero_2};

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    sum_re <= sum_re_upper[24:1];
    sum_im <= sum_im_upper[24:1];
    diff_re <= diff_re_upper[24:1];
    diff_im <= diff_im_upper[24:1];
    product_re <= v_re_2;
    product_im <= v_im_2;
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule

// Adder kept as a module through synthesis, so that ABC maps it alone
(* keep_hierarchy *)
module eq_fast_adder #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b;

endmodule
