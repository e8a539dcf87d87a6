--- a/rtl/iq_predictor.sv
+++ b/rtl/iq_predictor.sv
@@ -524,7 +524,7 @@
 
       // Decode the words each update writes
       for (int w = 0; w < 4; w++) begin
-        word_from0[b][w] = (slot_take[b][0] | slot_merge[b][0]) & (update_word[0] == 2'(w));
+        word_from0[b][w] = (slot_take[b][0] | slot_merge[b][0]) & (~update_word[0] == 2'(w));
         word_from1[b][w] = (slot_take[b][1] | slot_merge[b][1]) & (update_word[1] == 2'(w));
       end
     end
