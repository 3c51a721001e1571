deliberate test bug undoing the F1 fix of ECO 1: the select pass runs all 256
cycles again, so a full table that ends just after a small table's set is
waiting starts its sort late.

--- a/build/eco1/src/rtl/range_sort.sv
+++ b/build/eco1/src/rtl/range_sort.sv
@@ -65,7 +65,7 @@
   assign record_step = index != 9'd0;
   assign pass_end    = record_pass && phase && !record_left;
   assign prefix_end  = (state == PREFIX) && phase && (index == 9'd255);
-  assign select_end  = (state == SELECT) && (index == record_total - 9'd1);
+  assign select_end  = (state == SELECT) && (index == 9'd255);
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -144,7 +144,7 @@
   logic read_last;
   logic select_last;
 
-  assign list_read = state == SELECT;
+  assign list_read = (state == SELECT) && (index < record_total);
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
