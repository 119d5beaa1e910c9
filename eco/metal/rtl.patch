--- a/rtl/eq_tap_loop.sv
+++ b/rtl/eq_tap_loop.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        target_valid,
+  input  logic        solution_discard,
   input  logic [4:0]  target_index,
   input  logic [15:0] target_i,
   input  logic [15:0] target_q,
@@ -115,7 +116,8 @@
       busy <= 1'b0;
       update_done <= 1'b0;
     end else begin
-      swap_request <= load_valid && load_index == 5'(NUM_TAPS - 1);
+      // No swap is requested while a solution is discarded.
+      swap_request <= load_valid && load_index == 5'(NUM_TAPS - 1) && !solution_discard;
       update_done <= swap_waiting & swap_done;
       if (swap_request) begin
         swap_waiting <= 1'b1;
--- a/rtl/rumilly_eq.sv
+++ b/rtl/rumilly_eq.sv
@@ -81,6 +81,9 @@
   logic        swap_done;
   logic        tap_loop_busy;
   logic        tap_update_done;
+  logic        solution_discard;
+  logic        targets_begun;
+  logic        tap_target_valid;
 
   // Solver targets
   logic        target_valid;
@@ -351,13 +354,37 @@
     .sym_q       (sym_q)
   );
 
+  // Solution discard
+  // A solution built while the overflow flag is or was set must not reach the
+  // taps, even if software clears the flag during the solve. The discard flop
+  // takes the flag in every cycle from the solver's start until that solve's
+  // first target and holds until the next start. A solve may wait for the
+  // previous swap with the tap loop busy, so a flop of its own marks that the
+  // solve's targets have begun.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      solution_discard <= 1'b0;
+      targets_begun <= 1'b0;
+    end else begin
+      targets_begun <= (targets_begun || target_valid) && !solver_start;
+      if (solver_start) begin
+        solution_discard <= status_overflow;
+      end else if (status_overflow && !target_valid && !targets_begun) begin
+        solution_discard <= 1'b1;
+      end
+    end
+  end
+
+  assign tap_target_valid = target_valid && !solution_discard;
+
   // Tap loop
   eq_tap_loop #(
     .NUM_TAPS(NUM_TAPS)
   ) u_tap_loop (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
-    .target_valid(target_valid),
+    .target_valid(tap_target_valid),
+    .solution_discard(solution_discard),
     .target_index(target_index),
     .target_i    (target_i),
     .target_q    (target_q),
