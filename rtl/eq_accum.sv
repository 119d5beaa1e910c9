// Per-bin accumulation of the cross-spectrum (x banks) and the reference power
// (p banks). Each value arriving from the FFT starts a read-modify-write in the
// bank selected by bank: the bin is read, the sum is formed two cycles later
// and written in the third, so one memory serves one bin every two cycles. The
// other bank answers the solver's reads.
module eq_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accumulate_valid,
  input  logic        accumulate_power,
  input  logic [7:0]  accumulate_bin,
  input  logic [31:0] accumulate_re,
  input  logic [31:0] accumulate_im,
  input  logic        first_window,
  input  logic        bank,
  input  logic        read_valid,
  input  logic [7:0]  read_bin,
  output logic        read_data_valid,
  output logic [31:0] read_c_re,
  output logic [31:0] read_c_im,
  output logic [31:0] read_p,
  output logic        idle,
  output logic        x0_enable,
  output logic        x0_write,
  output logic [7:0]  x0_address,
  output logic [63:0] x0_write_data,
  input  logic [63:0] x0_read_data,
  output logic        x1_enable,
  output logic        x1_write,
  output logic [7:0]  x1_address,
  output logic [63:0] x1_write_data,
  input  logic [63:0] x1_read_data,
  output logic        p0_enable,
  output logic        p0_write,
  output logic [7:0]  p0_address,
  output logic [31:0] p0_write_data,
  input  logic [31:0] p0_read_data,
  output logic        p1_enable,
  output logic        p1_write,
  output logic [7:0]  p1_address,
  output logic [31:0] p1_write_data,
  input  logic [31:0] p1_read_data
);

  logic cross_arrives;
  logic power_arrives;

  assign cross_arrives = accumulate_valid && !accumulate_power;
  assign power_arrives = accumulate_valid && accumulate_power;

  // Cross-spectrum read-modify-write. The memory input flops take the read in
  // the cycle after the value arrives and the write three cycles after that.
  // Values arrive at most every second cycle, so the two never meet.
  logic        x_enable;
  logic        x_write;
  logic [7:0]  x_address;
  logic [63:0] x_write_data;
  logic        x_data;
  logic        x_add;
  logic [63:0] x_product_read;
  logic [63:0] x_product_add;
  logic        x_first_read;
  logic        x_first_add;
  logic [7:0]  x_bin_add;
  logic [63:0] x_old;
  logic [31:0] x_sum_re;
  logic [31:0] x_sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_enable <= 1'b0;
      x_write <= 1'b0;
      x_data <= 1'b0;
      x_add <= 1'b0;
    end else begin
      x_enable <= cross_arrives || x_add;
      x_write <= x_add;
      x_data <= x_enable && !x_write;
      x_add <= x_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_arrives) begin
      x_address <= accumulate_bin;
      x_product_read <= {accumulate_im, accumulate_re};
      x_first_read <= first_window;
    end else if (x_add) begin
      x_address <= x_bin_add;
    end
  end

  always_ff @(posedge clk) begin
    if (x_enable && !x_write) begin
      x_product_add <= x_product_read;
      x_first_add <= x_first_read;
      x_bin_add <= x_address;
    end
  end

  always_ff @(posedge clk) begin
    x_old <= bank ? x1_read_data : x0_read_data;
  end

  // Power read-modify-write, one cycle behind the cross-spectrum of its bin
  logic        p_enable;
  logic        p_write;
  logic [7:0]  p_address;
  logic [31:0] p_write_data;
  logic        p_data;
  logic        p_add;
  logic [31:0] p_product_read;
  logic [31:0] p_product_add;
  logic        p_first_read;
  logic        p_first_add;
  logic [7:0]  p_bin_add;
  logic [31:0] p_old;
  logic [31:0] p_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_enable <= 1'b0;
      p_write <= 1'b0;
      p_data <= 1'b0;
      p_add <= 1'b0;
    end else begin
      p_enable <= power_arrives || p_add;
      p_write <= p_add;
      p_data <= p_enable && !p_write;
      p_add <= p_data;
    end
  end

  always_ff @(posedge clk) begin
    if (power_arrives) begin
      p_address <= accumulate_bin;
      p_product_read <= accumulate_re;
      p_first_read <= first_window;
    end else if (p_add) begin
      p_address <= p_bin_add;
    end
  end

  always_ff @(posedge clk) begin
    if (p_enable && !p_write) begin
      p_product_add <= p_product_read;
      p_first_add <= p_first_read;
      p_bin_add <= p_address;
    end
  end

  always_ff @(posedge clk) begin
    p_old <= bank ? p1_read_data : p0_read_data;
  end

  // Accumulator adders. The first window of an epoch writes its products, and
  // every other sum wraps in 32 bits. The adders are mapped apart, as in
  // eq_butterfly: mapped flat, each became a 32-bit carry chain, the worst
  // paths of the block at global route.
  logic [31:0] x_wrapped_re;
  logic [31:0] x_wrapped_im;
  logic [31:0] p_wrapped;

  eq_fast_adder #(.WIDTH(32)) u_x_re_adder (.a(x_old[31:0]), .b(x_product_add[31:0]), .sum(x_wrapped_re));
  eq_fast_adder #(.WIDTH(32)) u_x_im_adder (.a(x_old[63:32]), .b(x_product_add[63:32]), .sum(x_wrapped_im));
  eq_fast_adder #(.WIDTH(32)) u_p_adder (.a(p_old), .b(p_product_add), .sum(p_wrapped));

  assign x_sum_re = x_first_add ? x_product_add[31:0] : x_wrapped_re;
  assign x_sum_im = x_first_add ? x_product_add[63:32] : x_wrapped_im;
  assign p_sum = p_first_add ? p_product_add : p_wrapped;

  always_ff @(posedge clk) begin
    x_write_data <= {x_sum_im, x_sum_re};
    p_write_data <= p_sum;
  end

  assign idle = !(x_enable || x_data || x_add || p_enable || p_data || p_add);

  // Bank memories: the accumulating bank takes the read-modify-writes and the
  // other bank the solver's reads.
  assign x0_enable = bank ? read_valid : x_enable;
  assign x0_write = bank ? 1'b0 : x_write;
  assign x0_address = bank ? read_bin : x_address;
  assign x0_write_data = x_write_data;
  assign x1_enable = bank ? x_enable : read_valid;
  assign x1_write = bank ? x_write : 1'b0;
  assign x1_address = bank ? x_address : read_bin;
  assign x1_write_data = x_write_data;
  assign p0_enable = bank ? read_valid : p_enable;
  assign p0_write = bank ? 1'b0 : p_write;
  assign p0_address = bank ? read_bin : p_address;
  assign p0_write_data = p_write_data;
  assign p1_enable = bank ? p_enable : read_valid;
  assign p1_write = bank ? p_write : 1'b0;
  assign p1_address = bank ? p_address : read_bin;
  assign p1_write_data = p_write_data;

  // Solver read port
  logic read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_data <= read_valid;
      read_data_valid <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    {read_c_im, read_c_re} <= bank ? x0_read_data : x1_read_data;
    read_p <= bank ? p0_read_data : p1_read_data;
  end

endmodule
