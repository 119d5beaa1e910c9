// Reset synchronizer with a stretched release.
//
// The reset is asserted asynchronously and released through eq_sync, and the
// output then stays low for STRETCH_CYCLES more clock cycles. The stretch keeps
// each domain's internal reset long enough for the other clock domain to see
// it before any held crossing data can be reloaded. In scan_mode the output
// follows the reset pin so that the tester controls every reset.
module eq_reset_sync #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  localparam int COUNT_WIDTH = (STRETCH_CYCLES > 1) ? $clog2(STRETCH_CYCLES) : 1;
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(STRETCH_CYCLES - 1);

  logic released;
  logic stretch_reset_n;
  logic [COUNT_WIDTH-1:0] count;
  logic stretch_done;

  eq_sync u_sync (
    .clk  (clk),
    .rst_n(reset_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // The counter is cleared from the synchronizer's output, not from the raw
  // reset, so the raw reset reaches only the synchronizer's flops.
  assign stretch_reset_n = scan_mode ? reset_n_in : released;

  // Stretch counter
  always_ff @(posedge clk or negedge stretch_reset_n) begin
    if (!stretch_reset_n) begin
      count <= '0;
      stretch_done <= 1'b0;
    end else if (!stretch_done) begin
      count <= count + 1'b1;
      stretch_done <= (count == COUNT_LAST);
    end
  end

  assign reset_n_out = scan_mode ? reset_n_in : stretch_done;

endmodule
