deliberate test bug undoing the H2 fix of release 2.1: every core reset clears
CTRL.HEAD, so a head slice reset alone sends no beats and the taps of the
slices below it no longer reach the tail until software rewrites CTRL.

--- a/build/eco2/src/rtl/csr_port.sv
+++ b/build/eco2/src/rtl/csr_port.sv
@@ -381,9 +381,7 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       ctrl_enable <= 1'b0;
-      if (cfg_in_reset) begin
-        ctrl_head <= 1'b0;
-      end
+      ctrl_head   <= 1'b0;
     end
     else if (write_command & (held_address == ADDR_CTRL)) begin
       ctrl_enable <= held_data[0];
