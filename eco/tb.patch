--- a/tb/rumilly_eq_tb.sv
+++ b/tb/rumilly_eq_tb.sv
@@ -1750,7 +1750,6 @@
     expect_error(1'b0, ADDR_CTRL + 12'h1, 32'h0, "misaligned read");
     expect_error(1'b0, ADDR_STATUS + 12'h2, 32'h0, "misaligned read");
     expect_error(1'b0, ADDR_TAP + 12'h3, 32'h0, "misaligned read");
-    expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_ARRIVED, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_ACCEPTED, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_DROPPED, 32'hFFFF_FFFF, "read-only write");
@@ -1798,7 +1797,7 @@
     burst.push_back('{1'b0, ADDR_TAP, 32'h0, 1'b0});
     burst.push_back('{1'b0, ADDR_STATUS, HALTED, 1'b0});
     burst.push_back('{1'b0, ADDR_LAMBDA, 32'h1357, 1'b0});
-    burst.push_back('{1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1});
+    burst.push_back('{1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0});
     burst.push_back('{1'b0, ADDR_INFO, 32'(NUM_TAPS), 1'b0});
     burst.push_back('{1'b0, 12'h02C, 32'h0, 1'b1});
     burst.push_back('{1'b1, ADDR_EPOCH_LEN, 32'h0, 1'b0});
@@ -2258,6 +2257,8 @@
     stream_idle();
   endtask
 
+`include "tb_overflow.svh"
+
   //---------------------------------------------------------------------------------------------
   // Main
   //---------------------------------------------------------------------------------------------
@@ -2276,6 +2277,7 @@
       "epochlen": watchdog_ns = 4.5e6;
       "enable": watchdog_ns = 3.0e6;
       "apbstart", "registers": watchdog_ns = 0.3e6;
+      "overflow": watchdog_ns = 25.0e6;
       default: begin
         fail({"unknown test ", test_name});
         finish_bench();
@@ -2316,6 +2318,7 @@
         next_test();
         test_tap_read();
       end
+      "overflow": test_overflow();
       default: ;
     endcase
     wait_core(20);
