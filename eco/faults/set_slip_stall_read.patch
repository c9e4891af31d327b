deliberate test bug: the raw ID[7:0] in place of the hashed set
Breaks one use of the set: the macro address of the repeated read while a stall holds a lookup.

--- a/rtl/ixu_xcache.sv
+++ b/rtl/ixu_xcache.sv
@@ -275,7 +275,7 @@
     if (stall) begin
       macro_enable  = lookup;
       macro_write   = 1'b0;
-      macro_address = stage_set;
+      macro_address = instance_id[7:0];
     end else begin
       macro_enable  = entry_move | fill_write;
       macro_write   = fill_write;
