--- a/rtl/matcher.v
+++ b/rtl/matcher.v
@@ -270,7 +270,9 @@
         end
         if (phase == START) begin
             ratio <= match_ratio;
-            run <= (n_prev >= 8'd2) & (n_cur != 8'd0);
+            // with q = 0 every descriptor passes, so one previous
+            // descriptor is enough for a pass
+            run <= (n_cur != 8'd0) & ((n_prev >= 8'd2) | ((n_prev == 8'd1) & (match_ratio == 4'd0)));
             pass_length <= (n_prev > WIDTH[7:0]) ? n_prev : WIDTH[7:0];
         end
         if (squash) begin
@@ -540,7 +542,7 @@
     assign result_second = head_second;
     assign result_best_index = head_best_index;
     assign scaled_second = ratio * result_second;
-    assign result_pass = {1'b0, result_best, 3'd0} < scaled_second;
+    assign result_pass = (ratio == 4'd0) | ({1'b0, result_best, 3'd0} < scaled_second);
 
     // frame done
     assign done_valid = phase == DONE;
