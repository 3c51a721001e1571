deliberate test bug undoing the H1 fix of release 2.1: a core reset clears the
ingest's discard state as in 2.0, so the rest of a table that the reset
interrupted streams in afterwards as a new table and is sorted and rendered.

--- a/build/eco2/src/rtl/scatter_ingest.sv
+++ b/build/eco2/src/rtl/scatter_ingest.sv
@@ -100,13 +100,7 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       open_count <= 9'd0;
-      if (cfg_in_reset) begin
-        draining <= 1'b0;
-      end else if (!draining) begin
-        draining <= open_after;
-      end else if (in_valid && in_last) begin
-        draining <= 1'b0;
-      end
+      draining   <= 1'b0;
     end else begin
       if (closing || incomplete) begin
         open_count <= 9'd0;
