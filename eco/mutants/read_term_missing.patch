--- a/rtl/iq_registers.sv
+++ b/rtl/iq_registers.sv
@@ -123,7 +123,7 @@
   always_comb begin
     case (index)
       INDEX_ID:     read_value = {ID_VALUE[31:4], revision};
-      INDEX_CTRL:   read_value = {27'd0, train_aged_disable, train_enable, predict_enable, starve_enable, crit_enable};
+      INDEX_CTRL:   read_value = {27'd0, 1'b0, train_enable, predict_enable, starve_enable, crit_enable};
       INDEX_THRESH: read_value = {18'd0, starve_limit, 2'd0, bf_thresh, 2'd0, lmc_thresh};
       INDEX_STATUS: read_value = {31'd0, init_done};
       4'd4:         read_value = counter_q[0];
