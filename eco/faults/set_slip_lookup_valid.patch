deliberate test bug: the raw ID[7:0] in place of the hashed set
Breaks one use of the set: the valid bit sampled with a lookup at the entry move.

--- a/rtl/ixu_xcache.sv
+++ b/rtl/ixu_xcache.sv
@@ -149,7 +149,7 @@
     end else if (stall) begin
       set_valid <= set_valid & !invalidate;
     end else begin
-      set_valid <= line_valid[entry_set] & !invalidate;
+      set_valid <= line_valid[entry_data[327:320]] & !invalidate;
     end
   end
 
