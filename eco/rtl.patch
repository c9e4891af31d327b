--- a/rtl/ixu_xcache.sv
+++ b/rtl/ixu_xcache.sv
@@ -114,6 +114,21 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Cache sets
+  // ---------------------------------------------------------------------------
+
+  // The set folds the three bytes of the ID, so that instances which differ
+  // only in bits 23:8 spread over the sets. The tag stays ID[23:8], which
+  // with the set still gives ID[7:0].
+  logic [7:0] entry_set;
+  logic [7:0] stage_set;
+  logic [7:0] response_set;
+
+  assign entry_set    = entry_data[327:320] ^ entry_data[335:328] ^ entry_data[343:336];
+  assign stage_set    = instance_id[7:0] ^ instance_id[15:8] ^ instance_id[23:16];
+  assign response_set = response_id[7:0] ^ response_id[15:8] ^ response_id[23:16];
+
+  // ---------------------------------------------------------------------------
   // Hit check
   // ---------------------------------------------------------------------------
 
@@ -134,7 +149,7 @@
     end else if (stall) begin
       set_valid <= set_valid & !invalidate;
     end else begin
-      set_valid <= line_valid[entry_data[327:320]] & !invalidate;
+      set_valid <= line_valid[entry_set] & !invalidate;
     end
   end
 
@@ -242,7 +257,7 @@
     if (!reset_n || invalidate) begin
       line_valid <= '0;
     end else begin
-      line_valid[response_id[7:0]] <= 1'b1;
+      line_valid[response_set] <= 1'b1;
     end
   end
 
@@ -260,11 +275,11 @@
     if (stall) begin
       macro_enable  = lookup;
       macro_write   = 1'b0;
-      macro_address = instance_id[7:0];
+      macro_address = stage_set;
     end else begin
       macro_enable  = entry_move | fill_write;
       macro_write   = fill_write;
-      macro_address = fill_write ? response_id[7:0] : entry_data[327:320];
+      macro_address = fill_write ? response_set : entry_set;
     end
   end
 
