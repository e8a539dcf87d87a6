--- a/rtl/iq_registers.sv
+++ b/rtl/iq_registers.sv
@@ -164,12 +164,12 @@
         starve_enable  <= hs_wdata[1];
         predict_enable <= hs_wdata[2];
         train_enable   <= hs_wdata[3];
-        train_aged_disable <= hs_wdata[4];
       end
       if (index == INDEX_THRESH) begin
         lmc_thresh   <= hs_wdata[1:0];
         bf_thresh    <= hs_wdata[5:4];
         starve_limit <= hs_wdata[13:8];
+        train_aged_disable <= hs_wdata[4];
       end
     end
   end
