--- a/rtl/eq_accum.sv
+++ b/rtl/eq_accum.sv
@@ -2,7 +2,8 @@
 // (p banks). Each value arriving from the FFT starts a read-modify-write in the
 // bank selected by bank: the bin is read, the sum is formed two cycles later
 // and written in the third, so one memory serves one bin every two cycles. The
-// other bank answers the solver's reads.
+// other bank answers the solver's reads. Sums saturate instead of wrapping, and
+// any saturating write sets the sticky overflow flag.
 module eq_accum (
   input  logic        clk,
   input  logic        rst_n,
@@ -20,6 +21,8 @@
   output logic [31:0] read_c_im,
   output logic [31:0] read_p,
   output logic        idle,
+  input  logic        overflow_clear,
+  output logic        overflow,
   output logic        x0_enable,
   output logic        x0_write,
   output logic [7:0]  x0_address,
@@ -63,6 +66,10 @@
   logic        x_first_add;
   logic [7:0]  x_bin_add;
   logic [63:0] x_old;
+  logic        x_overflow_re;
+  logic        x_overflow_im;
+  logic        x_saturates;
+  logic        x_saturated;
   logic [31:0] x_sum_re;
   logic [31:0] x_sum_im;
 
@@ -115,6 +122,10 @@
   logic        p_first_add;
   logic [7:0]  p_bin_add;
   logic [31:0] p_old;
+  logic        p_carry;
+  logic        p_saturates;
+  logic        p_saturated;
+  logic        clear_delayed;
   logic [31:0] p_sum;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -153,10 +164,13 @@
     p_old <= bank ? p1_read_data : p0_read_data;
   end
 
-  // Accumulator adders. The first window of an epoch writes its products, and
-  // every other sum wraps in 32 bits. The adders are mapped apart, as in
+  // Accumulator adders. The first window of an epoch writes its products. Every
+  // other sum saturates, the cross-spectrum at the signed 32-bit limits and the
+  // power at the unsigned one. The adders are mapped apart, as in
   // eq_butterfly: mapped flat, each became a 32-bit carry chain, the worst
-  // paths of the block at global route.
+  // paths of the block at global route. A signed sum overflows when both
+  // terms have one sign and the wrapped sum the other, and the power's sum
+  // when it carries out of bit 31.
   logic [31:0] x_wrapped_re;
   logic [31:0] x_wrapped_im;
   logic [31:0] p_wrapped;
@@ -165,9 +179,39 @@
   eq_fast_adder #(.WIDTH(32)) u_x_im_adder (.a(x_old[63:32]), .b(x_product_add[63:32]), .sum(x_wrapped_im));
   eq_fast_adder #(.WIDTH(32)) u_p_adder (.a(p_old), .b(p_product_add), .sum(p_wrapped));
 
-  assign x_sum_re = x_first_add ? x_product_add[31:0] : x_wrapped_re;
-  assign x_sum_im = x_first_add ? x_product_add[63:32] : x_wrapped_im;
-  assign p_sum = p_first_add ? p_product_add : p_wrapped;
+  assign x_overflow_re = (x_old[31] == x_product_add[31]) && (x_wrapped_re[31] != x_old[31]);
+  assign x_overflow_im = (x_old[63] == x_product_add[63]) && (x_wrapped_im[31] != x_old[63]);
+  assign p_carry = (p_old[31] && p_product_add[31]) || ((p_old[31] || p_product_add[31]) && !p_wrapped[31]);
+
+  always_comb begin
+    if (x_first_add) begin
+      x_sum_re = x_product_add[31:0];
+    end else if (x_overflow_re) begin
+      x_sum_re = {x_old[31], {31{!x_old[31]}}};
+    end else begin
+      x_sum_re = x_wrapped_re;
+    end
+  end
+
+  always_comb begin
+    if (x_first_add) begin
+      x_sum_im = x_product_add[63:32];
+    end else if (x_overflow_im) begin
+      x_sum_im = {x_old[63], {31{!x_old[63]}}};
+    end else begin
+      x_sum_im = x_wrapped_im;
+    end
+  end
+
+  always_comb begin
+    if (p_first_add) begin
+      p_sum = p_product_add;
+    end else if (p_carry) begin
+      p_sum = 32'hFFFF_FFFF;
+    end else begin
+      p_sum = p_wrapped;
+    end
+  end
 
   always_ff @(posedge clk) begin
     x_write_data <= {x_sum_im, x_sum_re};
@@ -176,6 +220,36 @@
 
   assign idle = !(x_enable || x_data || x_add || p_enable || p_data || p_add);
 
+  // Sticky overflow flag
+  // The saturating writes of each bank and the clear are registered first,
+  // beside their sources, so that the flag gathers them from flops. The flag
+  // moves a cycle after them, and a saturating write in the cycle of a clear
+  // keeps it set.
+  assign x_saturates = x_add && !x_first_add && (x_overflow_re || x_overflow_im);
+  assign p_saturates = p_add && !p_first_add && p_carry;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      x_saturated <= 1'b0;
+      p_saturated <= 1'b0;
+      clear_delayed <= 1'b0;
+    end else begin
+      x_saturated <= x_saturates;
+      p_saturated <= p_saturates;
+      clear_delayed <= overflow_clear;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else if (x_saturated || p_saturated) begin
+      overflow <= 1'b1;
+    end else if (clear_delayed) begin
+      overflow <= 1'b0;
+    end
+  end
+
   // Bank memories: the accumulating bank takes the read-modify-writes and the
   // other bank the solver's reads.
   assign x0_enable = bank ? read_valid : x_enable;
--- a/rtl/eq_apb_regs.sv
+++ b/rtl/eq_apb_regs.sv
@@ -4,7 +4,9 @@
 // The core pulls a copy of them over a four-phase handshake when its reset
 // ends and whenever the pclk side flags a copy as due. Core-backed registers
 // are fetched over a second four-phase handshake, with the address held on the
-// pclk side and the 32-bit value held on the core side. Held data registers
+// pclk side and the 32-bit value held on the core side. A write to STATUS
+// takes the same handshake, so that its clear of the accumulator's overflow
+// flag has reached the core when the write completes. Held data registers
 // have no reset, so a reset on one side never disturbs a value the other side
 // is capturing.
 module eq_apb_regs #(
@@ -36,6 +38,8 @@
   input  logic        status_halted,
   input  logic        status_solver_busy,
   input  logic        status_window_pending,
+  input  logic        status_overflow,
+  output logic        overflow_clear,
   input  logic [15:0] windows_arrived,
   input  logic [15:0] windows_accepted,
   input  logic [15:0] windows_dropped,
@@ -101,6 +105,7 @@
   logic [15:0] held_lambda;
   logic        held_restart;
   logic [5:0]  held_read_select;
+  logic        held_clear;
 
   // Core side state and held data
   logic        copy_request;
@@ -108,6 +113,7 @@
   read_state_t read_state;
   logic        read_ack;
   logic [5:0]  read_select;
+  logic        read_clear;
   logic [31:0] readback_value;
   logic [31:0] held_read_value;
 
@@ -127,12 +133,13 @@
   logic        is_epoch_len;
   logic        is_lambda;
   logic        is_info;
+  logic        is_status;
   logic        is_counter;
   logic        is_tap;
   logic        is_config;
   logic        is_core_backed;
   logic        access_error;
-  logic        core_read;
+  logic        core_access;
   logic        register_write;
   logic        copy_load;
   logic        fetch_start;
@@ -192,13 +199,14 @@
   assign is_epoch_len = (word == WORD_EPOCH_LEN);
   assign is_lambda = (word == WORD_LAMBDA);
   assign is_info = (word == WORD_INFO);
+  assign is_status = (word == WORD_STATUS);
   assign is_counter = (word >= WORD_STATUS) && (word <= WORD_TAP_UPDATES);
   assign is_tap = (word >= WORD_TAP_FIRST) && (word < WORD_TAP_FIRST + 10'(NUM_TAPS));
   assign is_config = is_ctrl || is_step || is_epoch_len || is_lambda;
   assign is_core_backed = is_counter || is_tap;
-  assign access_error = !aligned || !(is_config || is_info || is_core_backed) || (pwrite && !is_config);
-  assign core_read = !pwrite && is_core_backed;
-  assign register_write = (apb_state == APB_IDLE) && psel && pwrite && !access_error;
+  assign access_error = !aligned || !(is_config || is_info || is_core_backed) || (pwrite && !is_config && !is_status);
+  assign core_access = is_core_backed && (!pwrite || is_status);
+  assign register_write = (apb_state == APB_IDLE) && psel && pwrite && is_config && !access_error;
 
   // Configuration read and byte merge
   always_comb begin
@@ -317,12 +325,12 @@
       case (apb_state)
         APB_IDLE: begin
           if (psel) begin
-            if (access_error || (core_read && core_in_reset_sync)) begin
+            if (access_error || (core_access && core_in_reset_sync)) begin
               apb_state <= APB_DONE;
               pready <= 1'b1;
               pslverr <= 1'b1;
               prdata <= '0;
-            end else if (core_read) begin
+            end else if (core_access) begin
               apb_state <= APB_FETCH;
             end else begin
               apb_state <= APB_DONE;
@@ -366,10 +374,11 @@
     end
   end
 
-  // The held address changes only while no fetch is in flight.
+  // The held address and clear change only while no fetch is in flight.
   always_ff @(posedge pclk) begin
     if (fetch_start) begin
       held_read_select <= {paddr[8], paddr[6:2]};
+      held_clear <= pwrite && pstrb[1] && pwdata[8];
     end
   end
 
@@ -405,11 +414,13 @@
       read_state <= READ_IDLE;
       read_ack <= 1'b0;
       read_select <= '0;
+      read_clear <= 1'b0;
     end else begin
       case (read_state)
         READ_IDLE: begin
           if (read_request_sync) begin
             read_select <= held_read_select;
+            read_clear <= held_clear;
             read_state <= READ_SELECT;
           end
         end
@@ -438,6 +449,7 @@
   end
 
   assign tap_index = read_select[4:0];
+  assign overflow_clear = (read_state == READ_CAPTURE) && read_clear;
 
   // Readback select
   always_comb begin
@@ -448,6 +460,7 @@
       case (read_select[3:0])
         SELECT_STATUS: begin
           readback_value[2:0] = {status_window_pending, status_solver_busy, status_halted};
+          readback_value[8] = status_overflow;
         end
         SELECT_WINDOWS_ARRIVED: begin
           readback_value[15:0] = windows_arrived;
--- a/rtl/rumilly_eq.sv
+++ b/rtl/rumilly_eq.sv
@@ -61,6 +61,8 @@
   logic        status_halted;
   logic        status_solver_busy;
   logic        status_window_pending;
+  logic        status_overflow;
+  logic        overflow_clear;
   logic [15:0] windows_arrived;
   logic [15:0] windows_accepted;
   logic [15:0] windows_dropped;
@@ -550,6 +552,8 @@
     .read_c_im       (accumulator_read_c_im),
     .read_p          (accumulator_read_p),
     .idle            (accumulator_idle),
+    .overflow_clear  (overflow_clear),
+    .overflow        (status_overflow),
     .x0_enable       (x0_enable),
     .x0_write        (x0_write),
     .x0_address      (x0_address),
@@ -727,6 +731,8 @@
     .status_halted        (status_halted),
     .status_solver_busy   (status_solver_busy),
     .status_window_pending(status_window_pending),
+    .status_overflow      (status_overflow),
+    .overflow_clear       (overflow_clear),
     .windows_arrived      (windows_arrived),
     .windows_accepted     (windows_accepted),
     .windows_dropped      (windows_dropped),
