// Fractionally spaced FIR of NUM_TAPS complex taps. Each of the NUM_TAPS/2 complex
// multipliers takes tap 2m+1 on the first sample of a symbol's pair and tap 2m on the
// completing sample, both against delay-line position 2m, so one symbol leaves per pair.
// Products stay in carry-save form until the two samples of a symbol are added, and the
// active taps take the shadow set only between two symbols.
module eq_fir #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_sym,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        load_valid,
  input  logic [4:0]  load_index,
  input  logic [15:0] load_i,
  input  logic [15:0] load_q,
  input  logic        swap_request,
  output logic        swap_done,
  input  logic [4:0]  read_index,
  output logic [15:0] read_i,
  output logic [15:0] read_q,
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q
);

  localparam int CENTRE = NUM_TAPS / 2;
  localparam int MULTIPLIERS = NUM_TAPS / 2;
  localparam int LINE_LENGTH = NUM_TAPS - 2;
  localparam int SEEN_WIDTH = $clog2(CENTRE + 1);

  // Product stage 1 reduces the rows of GROUP_SIZE multipliers together. Single
  // multipliers take two adder levels fewer than pairs, and the routed slow corner
  // needs those two levels, at the cost of twice the stage's flops.
  localparam int GROUP_SIZE = 1;
  localparam int GROUPS = (MULTIPLIERS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PRODUCT_ROWS = 12;
  localparam int GROUP_ROWS = GROUP_SIZE * PRODUCT_ROWS;
  localparam int GROUP_WIDTH = 27 + $clog2(GROUP_SIZE);
  localparam int GROUP_STAGES = dadda_stages(GROUP_ROWS);
  localparam int SUM_WIDTH = 31;
  localparam int MAX_ROWS = (GROUP_ROWS > 2 * GROUPS) ? GROUP_ROWS : 2 * GROUPS;
  localparam int ROW_INDEX_WIDTH = $clog2(MAX_ROWS);
  localparam int FIELD_WIDTH = $clog2(GROUP_ROWS + 1);

  // Each Booth row k stands for its value plus 2^(16+2k), from the sign-bit trick. The
  // offsets of both samples of a symbol are taken out here, with the rounding constant.
  localparam logic [SUM_WIDTH-1:0] SYMBOL_OFFSET = SUM_WIDTH'(1024 - NUM_TAPS * 341 * 2 ** 17);

  typedef logic [MAX_ROWS-1:0][SUM_WIDTH-1:0] rows_t;
  typedef logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] product_rows_t;
  typedef logic [GROUP_WIDTH*MAX_ROWS*ROW_INDEX_WIDTH-1:0] source_t;
  typedef logic [(GROUP_STAGES+1)*GROUP_WIDTH*3*FIELD_WIDTH-1:0] plan_t;

  // Radix-4 Booth row of tap times one digit of the sample, negated when flip is set.
  // Returns the negate bit and the 17-bit row with its sign bit inverted.
  function automatic logic [17:0] booth_row(
    input logic [15:0] tap,
    input logic [2:0]  digit,
    input logic        flip
  );
    logic one;
    logic two;
    logic negative;
    logic [16:0] selected;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] ^ flip;
    selected = ({17{one}} & {tap[15], tap}) | ({17{two}} & {tap, 1'b0});
    selected = selected ^ {17{negative}};
    return {negative, ~selected[16], selected[15:0]};
  endfunction

  // Rows of first_sample * first_tap + second_sample * second_tap, with either product
  // negated by its flip bit. Each row's negate bit goes into the free place two bits
  // below the next row, and the last rows' into rows of their own.
  function automatic product_rows_t product_rows(
    input logic [9:0]  first_sample,
    input logic [15:0] first_tap,
    input logic        first_flip,
    input logic [9:0]  second_sample,
    input logic [15:0] second_tap,
    input logic        second_flip
  );
    product_rows_t rows;
    logic [10:0] first_digits;
    logic [10:0] second_digits;
    logic [17:0] first_row;
    logic [17:0] second_row;
    logic first_negative;
    logic second_negative;
    rows = '0;
    first_digits = {first_sample, 1'b0};
    second_digits = {second_sample, 1'b0};
    first_negative = 1'b0;
    second_negative = 1'b0;
    for (int k = 0; k < 5; k++) begin
      first_row = booth_row(first_tap, first_digits[2*k+:3], first_flip);
      second_row = booth_row(second_tap, second_digits[2*k+:3], second_flip);
      rows[k] = (SUM_WIDTH'(first_row[16:0]) << (2 * k)) | ((SUM_WIDTH'(first_negative) << (2 * k)) >> 2);
      rows[5+k] = (SUM_WIDTH'(second_row[16:0]) << (2 * k)) | ((SUM_WIDTH'(second_negative) << (2 * k)) >> 2);
      first_negative = first_row[17];
      second_negative = second_row[17];
    end
    rows[10] = SUM_WIDTH'(first_negative) << 8;
    rows[11] = SUM_WIDTH'(second_negative) << 8;
    return rows;
  endfunction

  // Dadda stages that bring rows of the given count down to two
  function automatic int dadda_stages(input int rows);
    int stages;
    int height;
    stages = 0;
    height = 2;
    while (height < rows) begin
      height = height * 3 / 2;
      stages += 1;
    end
    return stages;
  endfunction

  // Places of the bits that product_rows can set, for members multipliers side by side
  function automatic rows_t group_shape(input int members);
    rows_t shape;
    shape = '0;
    for (int m = 0; m < members; m++) begin
      for (int k = 0; k < 5; k++) begin
        shape[m*PRODUCT_ROWS+k] = (SUM_WIDTH'(17'h1ffff) << (2 * k)) | ((SUM_WIDTH'(k > 0) << (2 * k)) >> 2);
        shape[m*PRODUCT_ROWS+5+k] = shape[m*PRODUCT_ROWS+k];
      end
      shape[m*PRODUCT_ROWS+10] = SUM_WIDTH'(1) << 8;
      shape[m*PRODUCT_ROWS+11] = SUM_WIDTH'(1) << 8;
    end
    return shape;
  endfunction

  // Row of the k-th bit in column c of a group's rows, kept flat
  function automatic source_t group_sources(input int members);
    rows_t shape;
    logic [SUM_WIDTH-1:0] shape_row;
    source_t source;
    int height;
    shape = group_shape(members);
    source = '0;
    for (int c = 0; c < GROUP_WIDTH; c++) begin
      height = 0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        shape_row = shape[r];
        if (shape_row[c]) begin
          source[(c*MAX_ROWS+height)*ROW_INDEX_WIDTH+:ROW_INDEX_WIDTH] = ROW_INDEX_WIDTH'(r);
          height += 1;
        end
      end
    end
    return source;
  endfunction

  // Dadda plan of a group's reduction, kept flat. For stage s and column c, it holds the
  // column height entering the stage, its full adders and its half adders. Each stage
  // brings every column down to the next Dadda height of 2, 3, 4, 6, 9, 13 or 19.
  function automatic plan_t group_plan(input int members);
    rows_t shape;
    logic [SUM_WIDTH-1:0] shape_row;
    plan_t plan;
    logic [GROUP_WIDTH-1:0][FIELD_WIDTH-1:0] height;
    logic [GROUP_WIDTH-1:0][FIELD_WIDTH-1:0] next_height;
    int tallest;
    int target;
    int excess;
    int full;
    int half;
    shape = group_shape(members);
    plan = '0;
    height = '0;
    tallest = 0;
    for (int c = 0; c < GROUP_WIDTH; c++) begin
      for (int r = 0; r < MAX_ROWS; r++) begin
        shape_row = shape[r];
        height[c] += FIELD_WIDTH'(shape_row[c]);
      end
      tallest = (int'(height[c]) > tallest) ? int'(height[c]) : tallest;
    end
    for (int s = 0; s <= GROUP_STAGES; s++) begin
      target = 2;
      while (target * 3 / 2 < tallest) begin
        target = target * 3 / 2;
      end
      next_height = '0;
      for (int c = 0; c < GROUP_WIDTH; c++) begin
        excess = (tallest > 2) ? int'(height[c]) + int'(next_height[c]) - target : 0;
        full = (excess > 0) ? excess / 2 : 0;
        half = (excess > 0) ? excess % 2 : 0;
        plan[((s*GROUP_WIDTH+c)*3)*FIELD_WIDTH+:FIELD_WIDTH] = height[c];
        plan[((s*GROUP_WIDTH+c)*3+1)*FIELD_WIDTH+:FIELD_WIDTH] = FIELD_WIDTH'(full);
        plan[((s*GROUP_WIDTH+c)*3+2)*FIELD_WIDTH+:FIELD_WIDTH] = FIELD_WIDTH'(half);
        next_height[c] += height[c] - FIELD_WIDTH'(2 * full + half);
        if (c + 1 < GROUP_WIDTH) begin
          next_height[c+1] += FIELD_WIDTH'(full + half);
        end
      end
      height = next_height;
      tallest = 0;
      for (int c = 0; c < GROUP_WIDTH; c++) begin
        tallest = (int'(height[c]) > tallest) ? int'(height[c]) : tallest;
      end
    end
    return plan;
  endfunction

  // Field f of stage s and column c in a plan: 0 height, 1 full adders, 2 half adders
  function automatic int plan_field(
    input plan_t plan,
    input int    stage,
    input int    column,
    input int    field
  );
    return int'(plan[((stage*GROUP_WIDTH+column)*3+field)*FIELD_WIDTH+:FIELD_WIDTH]);
  endfunction

  function automatic int adder_count(
    input plan_t plan,
    input int    stage,
    input int    column
  );
    return plan_field(plan, stage, column, 1) + plan_field(plan, stage, column, 2);
  endfunction

  function automatic int source_row(
    input source_t source,
    input int      column,
    input int      place
  );
    return int'(source[(column*MAX_ROWS+place)*ROW_INDEX_WIDTH+:ROW_INDEX_WIDTH]);
  endfunction

  // Carry-save reduction of the first count rows to two, in levels of 3:2 compressors.
  // Bits at and above width are dropped, since the sum is known to fit or wraps anyway.
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(
    input rows_t in_rows,
    input int    count,
    input int    width
  );
    rows_t work;
    rows_t next;
    logic [SUM_WIDTH-1:0] mask;
    int remaining;
    int filled;
    mask = SUM_WIDTH'((64'd1 << width) - 64'd1);
    work = in_rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      filled = 0;
      for (int r = 0; r + 2 < remaining; r += 3) begin
        next[filled] = work[r] ^ work[r+1] ^ work[r+2];
        next[filled+1] = ((work[r] & work[r+1]) | (work[r] & work[r+2]) | (work[r+1] & work[r+2])) << 1;
        next[filled+1] = next[filled+1] & mask;
        filled += 2;
      end
      for (int r = remaining - remaining % 3; r < remaining; r++) begin
        next[filled] = work[r];
        filled += 1;
      end
      work = next;
      remaining = filled;
    end
    return {work[1], work[0]};
  endfunction

  // Rows of the members multipliers from first on
  function automatic rows_t member_rows(
    input product_rows_t [MULTIPLIERS-1:0] multiplier_rows,
    input int                              first,
    input int                              members
  );
    rows_t rows;
    product_rows_t member;
    rows = '0;
    for (int k = 0; k < members; k++) begin
      member = multiplier_rows[first+k];
      for (int r = 0; r < PRODUCT_ROWS; r++) begin
        rows[k*PRODUCT_ROWS+r] = member[r];
      end
    end
    return rows;
  endfunction

  // Rows of the groups' carry-save sums
  function automatic rows_t sample_rows(input logic [GROUPS-1:0][1:0][GROUP_WIDTH-1:0] group_sum);
    rows_t rows;
    logic [1:0][GROUP_WIDTH-1:0] group;
    rows = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group = group_sum[g];
      rows[2*g] = SUM_WIDTH'(group[0]);
      rows[2*g+1] = SUM_WIDTH'(group[1]);
    end
    return rows;
  endfunction

  function automatic logic majority(input logic [2:0] inputs);
    return (inputs[0] & inputs[1]) | (inputs[2] & (inputs[0] | inputs[1]));
  endfunction

  // sat12 of a 20-bit value, which is (z + 2^10) >>> 11
  function automatic logic [11:0] saturate(input logic [19:0] scaled);
    if (&scaled[19:11] || ~|scaled[19:11]) begin
      return scaled[11:0];
    end
    return scaled[19] ? 12'h800 : 12'h7ff;
  endfunction

  // Sample phase
  // The symbol whose smp_sym sample sits c places back is completed by this sample,
  // which is the smp_sym sample itself for even c. A completing sample forms a symbol
  // only once c samples have arrived since reset.
  logic in_completing;
  logic [SEEN_WIDTH-1:0] seen;
  logic primed;
  logic mid_symbol;

  assign in_completing = (CENTRE % 2 == 0) ? in_sym : ~in_sym;
  assign primed = (seen == SEEN_WIDTH'(CENTRE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      mid_symbol <= 1'b0;
    end else if (in_valid) begin
      if (!primed) begin
        seen <= seen + 1'b1;
      end
      mid_symbol <= ~in_completing;
    end
  end

  // Swap at a symbol boundary
  // The active set may change on the edge that takes a completing sample, or on any
  // edge without a sample while no symbol is half done.
  logic swap_pending;
  logic at_boundary;
  logic swap_now;

  assign at_boundary = in_valid ? in_completing : ~mid_symbol;
  assign swap_now = (swap_pending | swap_request) & at_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_pending <= (swap_pending | swap_request) & ~swap_now;
      swap_done <= swap_now;
    end
  end

  // Shadow taps
  // Each tap is written only when the tap loop loads it, so its flops sit behind their
  // own clock gate instead of a hold multiplexer.
  logic [NUM_TAPS-1:0][15:0] shadow_i;
  logic [NUM_TAPS-1:0][15:0] shadow_q;

  for (genvar t = 0; t < NUM_TAPS; t++) begin : gen_shadow
    localparam logic [15:0] RESET_I = (t == CENTRE) ? 16'd8192 : 16'd0;
    logic shadow_clk;
    logic [15:0] tap_i;
    logic [15:0] tap_q;

    // The gate is open during reset, so the taps take their reset value at a
    // clock edge even when the reset never had a falling edge (power-up).
    eq_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     ((load_valid && load_index == 5'(t)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_i <= RESET_I;
        tap_q <= '0;
      end else begin
        tap_i <= load_i;
        tap_q <= load_q;
      end
    end

    assign shadow_i[t] = tap_i;
    assign shadow_q[t] = tap_q;
  end

  // Active taps
  logic active_clk;
  logic [NUM_TAPS-1:0][15:0] active_i;
  logic [NUM_TAPS-1:0][15:0] active_q;

  // Open during reset, as for the shadow taps
  eq_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (swap_now || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_TAPS; t++) begin
        active_i[t] <= (t == CENTRE) ? 16'd8192 : 16'd0;
        active_q[t] <= '0;
      end
    end else begin
      active_i <= shadow_i;
      active_q <= shadow_q;
    end
  end

  // Readback of the active set
  // Software reads the taps that form the symbols, so a set read between two equal
  // TAP_UPDATES counts is one whole set. Places from NUM_TAPS to 31 read zero.
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int t = 0; t < NUM_TAPS; t++) begin
      if (read_index == 5'(t)) begin
        read_i = active_i[t];
        read_q = active_q[t];
      end
    end
  end

  // Selected taps
  // Each multiplier takes tap 2m while mid_symbol is high and tap 2m + 1
  // otherwise. The choice is made a cycle ahead from the next mid_symbol and
  // the next active set, and held in flops, so that mid_symbol's fanout and
  // the multiplexer stay off the multipliers' paths (the FIR's reduction was
  // the worst path at global route).
  logic next_mid_symbol;
  logic [NUM_TAPS-1:0][15:0] next_active_i;
  logic [NUM_TAPS-1:0][15:0] next_active_q;
  logic [MULTIPLIERS-1:0][15:0] selected_i;
  logic [MULTIPLIERS-1:0][15:0] selected_q;

  assign next_mid_symbol = in_valid ? ~in_completing : mid_symbol;
  assign next_active_i = swap_now ? shadow_i : active_i;
  assign next_active_q = swap_now ? shadow_q : active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        selected_i[m] <= (2 * m + 1 == CENTRE) ? 16'd8192 : 16'd0;
        selected_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        selected_i[m] <= next_mid_symbol ? next_active_i[2*m] : next_active_i[2*m+1];
        selected_q[m] <= next_mid_symbol ? next_active_q[2*m] : next_active_q[2*m+1];
      end
    end
  end

  // Delay line
  // line[j] holds the sample j + 1 places before the one on in_i and in_q.
  logic [LINE_LENGTH-1:0][9:0] line_i;
  logic [LINE_LENGTH-1:0][9:0] line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
    end else if (in_valid) begin
      line_i <= {line_i[LINE_LENGTH-2:0], in_i};
      line_q <= {line_q[LINE_LENGTH-2:0], in_q};
    end
  end

  // Booth rows of every multiplier
  // The multiplexers take the sample's phase from mid_symbol, not from in_sym, to keep
  // in_sym's fanout off this path. Under the alternation rule the two agree on every
  // valid sample but the first after reset, which never reaches a formed symbol.
  product_rows_t [MULTIPLIERS-1:0] multiplier_rows_re;
  product_rows_t [MULTIPLIERS-1:0] multiplier_rows_im;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : gen_multiplier
    logic [9:0] sample_i;
    logic [9:0] sample_q;
    logic [15:0] tap_i;
    logic [15:0] tap_q;

    if (m == 0) begin : gen_newest
      assign sample_i = in_i;
      assign sample_q = in_q;
    end else begin : gen_delayed
      assign sample_i = line_i[2*m-1];
      assign sample_q = line_q[2*m-1];
    end

    assign tap_i = selected_i[m];
    assign tap_q = selected_q[m];

    // re = tap_i * y_i - tap_q * y_q and im = tap_i * y_q + tap_q * y_i
    assign multiplier_rows_re[m] = product_rows(sample_i, tap_i, 1'b0, sample_q, tap_q, 1'b1);
    assign multiplier_rows_im[m] = product_rows(sample_q, tap_i, 1'b0, sample_i, tap_q, 1'b0);
  end

  // Product stage 1: carry-save reduction of each group of multipliers
  // The Dadda network is laid out from the plan at elaboration. A column entering stage
  // s + 1 holds the carries from column c - 1 first, then its own sums, then the bits it
  // passed on, with zeros above its height.
  logic [GROUPS-1:0][1:0][GROUP_WIDTH-1:0] group_sum_re;
  logic [GROUPS-1:0][1:0][GROUP_WIDTH-1:0] group_sum_im;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LEFT = MULTIPLIERS - GROUP_SIZE * g;
    localparam int MEMBERS = (LEFT < GROUP_SIZE) ? LEFT : GROUP_SIZE;
    localparam source_t SOURCE = group_sources(MEMBERS);
    localparam plan_t PLAN = group_plan(MEMBERS);
    rows_t rows_re;
    rows_t rows_im;

    assign rows_re = member_rows(multiplier_rows_re, GROUP_SIZE * g, MEMBERS);
    assign rows_im = member_rows(multiplier_rows_im, GROUP_SIZE * g, MEMBERS);

    for (genvar s = 0; s <= GROUP_STAGES; s++) begin : gen_stage
      for (genvar c = 0; c < GROUP_WIDTH; c++) begin : gen_column
        localparam int HEIGHT = plan_field(PLAN, s, c, 0);
        localparam int FULL = plan_field(PLAN, s, c, 1);
        localparam int ADDERS = adder_count(PLAN, s, c);
        // Columns have a fixed width, and only their planned height is read.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [MAX_ROWS-1:0] bits_re;
        wire [MAX_ROWS-1:0] bits_im;
        /* verilator lint_on UNUSEDSIGNAL */

        // column entering the stage
        if (s == 0) begin : gen_rows
          for (genvar k = 0; k < HEIGHT; k++) begin : gen_bit
            localparam int ROW = source_row(SOURCE, c, k);
            assign bits_re[k] = rows_re[ROW][c];
            assign bits_im[k] = rows_im[ROW][c];
          end
          if (HEIGHT < MAX_ROWS) begin : gen_empty
            assign bits_re[MAX_ROWS-1:HEIGHT] = '0;
            assign bits_im[MAX_ROWS-1:HEIGHT] = '0;
          end
        end else begin : gen_previous
          localparam int CARRIES = (c > 0) ? adder_count(PLAN, s - 1, c - 1) : 0;
          localparam int SUMS = adder_count(PLAN, s - 1, c);
          localparam int PASSED_FROM = 2 * SUMS + plan_field(PLAN, s - 1, c, 1);
          logic [MAX_ROWS-1:0] carried_re;
          logic [MAX_ROWS-1:0] carried_im;

          if (c > 0) begin : gen_carried
            assign carried_re = gen_stage[s-1].gen_column[c-1].gen_adders.carry_re;
            assign carried_im = gen_stage[s-1].gen_column[c-1].gen_adders.carry_im;
          end else begin : gen_first
            assign carried_re = '0;
            assign carried_im = '0;
          end

          assign bits_re = carried_re | (gen_stage[s-1].gen_column[c].gen_adders.sum_re << CARRIES)
                         | ((gen_stage[s-1].gen_column[c].bits_re >> PASSED_FROM) << (CARRIES + SUMS));
          assign bits_im = carried_im | (gen_stage[s-1].gen_column[c].gen_adders.sum_im << CARRIES)
                         | ((gen_stage[s-1].gen_column[c].bits_im >> PASSED_FROM) << (CARRIES + SUMS));
        end

        // full adders, then at most one half adder
        // Carries out of the top column are always zero, as a group's sum fits its width.
        if (s < GROUP_STAGES) begin : gen_adders
          wire [MAX_ROWS-1:0] sum_re;
          wire [MAX_ROWS-1:0] sum_im;
          /* verilator lint_off UNUSEDSIGNAL */
          wire [MAX_ROWS-1:0] carry_re;
          wire [MAX_ROWS-1:0] carry_im;
          /* verilator lint_on UNUSEDSIGNAL */

          for (genvar a = 0; a < ADDERS; a++) begin : gen_adder
            localparam int FIRST = 3 * a;
            logic [2:0] inputs_re;
            logic [2:0] inputs_im;

            if (a < FULL) begin : gen_full
              assign inputs_re = bits_re[FIRST+2:FIRST];
              assign inputs_im = bits_im[FIRST+2:FIRST];
            end else begin : gen_half
              assign inputs_re = {1'b0, bits_re[FIRST+1:FIRST]};
              assign inputs_im = {1'b0, bits_im[FIRST+1:FIRST]};
            end

            assign sum_re[a] = ^inputs_re;
            assign sum_im[a] = ^inputs_im;
            assign carry_re[a] = majority(inputs_re);
            assign carry_im[a] = majority(inputs_im);
          end
          if (ADDERS < MAX_ROWS) begin : gen_empty
            assign sum_re[MAX_ROWS-1:ADDERS] = '0;
            assign sum_im[MAX_ROWS-1:ADDERS] = '0;
            assign carry_re[MAX_ROWS-1:ADDERS] = '0;
            assign carry_im[MAX_ROWS-1:ADDERS] = '0;
          end
        end
      end
    end

    logic [1:0][GROUP_WIDTH-1:0] reduced_re;
    logic [1:0][GROUP_WIDTH-1:0] reduced_im;

    for (genvar c = 0; c < GROUP_WIDTH; c++) begin : gen_result
      assign reduced_re[0][c] = gen_stage[GROUP_STAGES].gen_column[c].bits_re[0];
      assign reduced_re[1][c] = gen_stage[GROUP_STAGES].gen_column[c].bits_re[1];
      assign reduced_im[0][c] = gen_stage[GROUP_STAGES].gen_column[c].bits_im[0];
      assign reduced_im[1][c] = gen_stage[GROUP_STAGES].gen_column[c].bits_im[1];
    end

    always_ff @(posedge clk) begin
      group_sum_re[g] <= reduced_re;
      group_sum_im[g] <= reduced_im;
    end
  end

  // Control along the pipeline
  // first_stage marks a valid first sample of a pair and symbol_stage a completing
  // sample that forms a symbol, bit s in step with pipeline stage s.
  logic [2:1] first_stage;
  logic [4:1] symbol_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      symbol_stage <= '0;
    end else begin
      first_stage <= {first_stage[1], in_valid & ~in_completing};
      symbol_stage <= {symbol_stage[3:1], in_valid & in_completing & primed};
    end
  end

  // Product stage 2: carry-save sum over the groups
  rows_t sample_rows_re;
  rows_t sample_rows_im;
  logic [1:0][SUM_WIDTH-1:0] sample_re;
  logic [1:0][SUM_WIDTH-1:0] sample_im;

  assign sample_rows_re = sample_rows(group_sum_re);
  assign sample_rows_im = sample_rows(group_sum_im);
  assign sample_re = compress(sample_rows_re, 2 * GROUPS, SUM_WIDTH);
  assign sample_im = compress(sample_rows_im, 2 * GROUPS, SUM_WIDTH);

  logic [1:0][SUM_WIDTH-1:0] sample_sum_re;
  logic [1:0][SUM_WIDTH-1:0] sample_sum_im;

  always_ff @(posedge clk) begin
    sample_sum_re <= sample_re;
    sample_sum_im <= sample_im;
  end

  // Sum over the two samples of a symbol
  // A first sample's sum is held. A completing sample adds the held sum and the offset.
  rows_t pair_rows_re;
  rows_t pair_rows_im;
  logic [1:0][SUM_WIDTH-1:0] pair_re;
  logic [1:0][SUM_WIDTH-1:0] pair_im;
  logic [SUM_WIDTH-1:0] next_total_re;
  logic [SUM_WIDTH-1:0] next_total_im;
  logic [SUM_WIDTH-1:0] held_re;
  logic [SUM_WIDTH-1:0] held_im;
  logic [19:0] total_re;
  logic [19:0] total_im;
  logic [SUM_WIDTH-1:0] symbol_mask;

  assign symbol_mask = {SUM_WIDTH{symbol_stage[2]}};
  assign pair_rows_re = rows_t'({SYMBOL_OFFSET & symbol_mask, held_re & symbol_mask, sample_sum_re});
  assign pair_rows_im = rows_t'({SYMBOL_OFFSET & symbol_mask, held_im & symbol_mask, sample_sum_im});

  assign pair_re = compress(pair_rows_re, 4, SUM_WIDTH);
  assign pair_im = compress(pair_rows_im, 4, SUM_WIDTH);
  assign next_total_re = pair_re[0] + pair_re[1];
  assign next_total_im = pair_im[0] + pair_im[1];

  always_ff @(posedge clk) begin
    total_re <= next_total_re[30:11];
    total_im <= next_total_im[30:11];
    if (first_stage[2]) begin
      held_re <= next_total_re;
      held_im <= next_total_im;
    end
  end

  // Rounding and saturation
  logic [11:0] rounded_i;
  logic [11:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= saturate(total_re);
    rounded_q <= saturate(total_im);
  end

  // Output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
    end else begin
      sym_valid <= symbol_stage[4];
      if (symbol_stage[4]) begin
        sym_i <= rounded_i;
        sym_q <= rounded_q;
      end
    end
  end

endmodule
