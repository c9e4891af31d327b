deliberate test bug: the raw ID[7:0] in place of the hashed set
Breaks one use of the set: the macro address of a fill write.

--- a/rtl/ixu_xcache.sv
+++ b/rtl/ixu_xcache.sv
@@ -279,7 +279,7 @@
     end else begin
       macro_enable  = entry_move | fill_write;
       macro_write   = fill_write;
-      macro_address = fill_write ? response_set : entry_set;
+      macro_address = fill_write ? response_id[7:0] : entry_set;
     end
   end
 
