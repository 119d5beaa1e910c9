--- a/tb/rumilly_eq_tb.sv
+++ b/tb/rumilly_eq_tb.sv
@@ -1676,7 +1676,6 @@
     expect_error(1'b0, ADDR_CTRL + 12'h1, 32'h0, "misaligned read");
     expect_error(1'b0, ADDR_STATUS + 12'h2, 32'h0, "misaligned read");
     expect_error(1'b0, ADDR_TAP + 12'h3, 32'h0, "misaligned read");
-    expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_ARRIVED, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_ACCEPTED, 32'hFFFF_FFFF, "read-only write");
     expect_error(1'b1, ADDR_DROPPED, 32'hFFFF_FFFF, "read-only write");
@@ -1724,7 +1723,7 @@
     burst.push_back('{1'b0, ADDR_TAP, 32'h0, 1'b0});
     burst.push_back('{1'b0, ADDR_STATUS, HALTED, 1'b0});
     burst.push_back('{1'b0, ADDR_LAMBDA, 32'h1357, 1'b0});
-    burst.push_back('{1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1});
+    burst.push_back('{1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0});
     burst.push_back('{1'b0, ADDR_INFO, 32'(NUM_TAPS), 1'b0});
     burst.push_back('{1'b0, 12'h02C, 32'h0, 1'b1});
     burst.push_back('{1'b1, ADDR_EPOCH_LEN, 32'h0, 1'b0});
@@ -1879,6 +1878,8 @@
     stream_idle();
   endtask
 
+`include "tb_overflow.svh"
+
   //---------------------------------------------------------------------------------------------
   // Main
   //---------------------------------------------------------------------------------------------
@@ -1894,6 +1895,7 @@
       "fir", "offset", "windows", "flat", "corereset", "apbreset", "epochlen": watchdog_ns = 1.5e6;
       "enable": watchdog_ns = 2.0e6;
       "apbstart", "registers": watchdog_ns = 0.3e6;
+      "overflow": watchdog_ns = 25.0e6;
       default: begin
         fail({"unknown test ", test_name});
         finish_bench();
@@ -1919,6 +1921,7 @@
       "apbstart": test_apb_start();
       "registers": test_registers();
       "epochlen": test_epoch_restart();
+      "overflow": test_overflow();
       default: ;
     endcase
     wait_core(20);
