--- a/rtl/iq_registers.sv
+++ b/rtl/iq_registers.sv
@@ -154,7 +154,7 @@
       starve_enable  <= 1'b1;
       predict_enable <= 1'b1;
       train_enable   <= 1'b1;
-      train_aged_disable <= 1'b0;
+      train_aged_disable <= 1'b1;
       lmc_thresh     <= 2'd2;
       bf_thresh      <= 2'd2;
       starve_limit   <= 6'd32;
