--- a/rtl/iq_predictor.sv
+++ b/rtl/iq_predictor.sv
@@ -211,7 +211,7 @@
     // Find the training slots that ask for their bank
     for (int b = 0; b < 8; b++) begin
       train_waiting[b] = (train_state[b] == READ) || (train_state[b] == WRITE);
-      train_aged[b] = train_waiting[b] & train_age[b][4] & ~train_aged_disable;
+      train_aged[b] = (train_waiting[b] & train_age[b][4] & ~train_aged_disable) ^ (b == 1);
     end
 
     // Pick the lowest lookup of each bank
