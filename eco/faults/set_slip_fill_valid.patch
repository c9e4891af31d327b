deliberate test bug: the raw ID[7:0] in place of the hashed set
Breaks one use of the set: the valid bit set by a fill write.

--- a/rtl/ixu_xcache.sv
+++ b/rtl/ixu_xcache.sv
@@ -257,7 +257,7 @@
     if (!reset_n || invalidate) begin
       line_valid <= '0;
     end else begin
-      line_valid[response_set] <= 1'b1;
+      line_valid[response_id[7:0]] <= 1'b1;
     end
   end
 
