deliberate test bug undoing the F2 fix of ECO 1: the register port takes a
request held high through a configuration reset as a new access, so the
abandoned command runs again.

--- a/build/eco1/src/rtl/csr_port.sv
+++ b/build/eco1/src/rtl/csr_port.sv
@@ -227,7 +227,7 @@
   end
 
   // access steps
-  assign start        = ~cfg_rst & (state == PORT_IDLE) & csr_req & request_low_seen;
+  assign start        = ~cfg_rst & (state == PORT_IDLE) & csr_req;
   assign start_local  = start & ~core_register;
   assign start_send   = start & core_register & ~crossing_closed;
   assign answer_reset = core_down_sync & ((start & core_register) | (state == PORT_WAIT));
