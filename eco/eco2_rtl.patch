diff --git a/rtl/csr_port.sv b/rtl/csr_port.sv
--- a/rtl/csr_port.sv
+++ b/rtl/csr_port.sv
@@ -23,6 +23,7 @@
   output logic [31:0]          csr_rdata,
   output logic                 ctrl_enable,
   output logic                 ctrl_head,
+  output logic                 cfg_in_reset,
   output logic [CHANNELS-1:0]  chan_en,
   output logic                 empty_cmd,
   input  logic                 drop_event,
@@ -58,6 +59,10 @@
 
   localparam int COUNTERS = 6;
 
+  // ID version: the release, major number in the high nibble and minor in
+  // the low one. Releases 1.0 to 2.0 read 0x01.
+  localparam logic [7:0] VERSION = 8'h21;
+
   typedef enum logic [1:0] {
     PORT_IDLE,
     PORT_WAIT,
@@ -213,7 +218,7 @@
 
   always_comb begin
     case (csr_addr)
-      ADDR_ID:     local_data = {16'hEC51, 8'h01, 8'(LANES)};
+      ADDR_ID:     local_data = {16'hEC51, VERSION, 8'(LANES)};
       ADDR_STATUS: local_data = {30'd0, access_in_reset, core_down_sync};
       default:     local_data = 32'd0;
     endcase
@@ -304,6 +309,11 @@
 
   assign core_open = ~(core_rst | init_busy | config_down_sync);
 
+  // The core's view of the configuration side's reset. A core reset clears
+  // CTRL.HEAD and discards an open table's remainder only as it finds the
+  // configuration side up (interface, section 7.1).
+  assign cfg_in_reset = config_down_sync;
+
   // request from the configuration side
   sync_bit u_sync_request (
     .clk (clk),
@@ -365,10 +375,15 @@
   end
 
   // control and channel enables
+  // CTRL.HEAD keeps its value through a core reset of the slice alone, so that
+  // the head's beats resume after its initialization without a write. It is
+  // cleared when the configuration side is in reset too, as at power-up.
   always_ff @(posedge clk) begin
     if (core_rst) begin
       ctrl_enable <= 1'b0;
-      ctrl_head   <= 1'b0;
+      if (cfg_in_reset) begin
+        ctrl_head <= 1'b0;
+      end
     end
     else if (write_command & (held_address == ADDR_CTRL)) begin
       ctrl_enable <= held_data[0];
diff --git a/rtl/echo_slice.sv b/rtl/echo_slice.sv
--- a/rtl/echo_slice.sv
+++ b/rtl/echo_slice.sv
@@ -66,6 +66,7 @@
 
   logic                 ctrl_enable;
   logic                 ctrl_head;
+  logic                 cfg_in_reset;
   logic [CHANNELS-1:0]  chan_en;
   logic                 empty_cmd;
   logic                 drop_event;
@@ -95,6 +96,7 @@
     .csr_rdata        (csr_rdata),
     .ctrl_enable      (ctrl_enable),
     .ctrl_head        (ctrl_head),
+    .cfg_in_reset     (cfg_in_reset),
     .chan_en          (chan_en),
     .empty_cmd        (empty_cmd),
     .drop_event       (drop_event),
@@ -179,6 +181,7 @@
     .clk              (clk),
     .core_rst         (core_rst),
     .init_busy        (init_busy),
+    .cfg_in_reset     (cfg_in_reset),
     .scan_en          (scan_en),
     .scat_valid       (scat_valid),
     .scat_last        (scat_last),
diff --git a/rtl/scatter_ingest.sv b/rtl/scatter_ingest.sv
--- a/rtl/scatter_ingest.sv
+++ b/rtl/scatter_ingest.sv
@@ -9,6 +9,7 @@
   input  logic        clk,
   input  logic        core_rst,
   input  logic        init_busy,
+  input  logic        cfg_in_reset,
   // No register group here is wide and idle enough to gate.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_en,
@@ -42,21 +43,25 @@
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      strobe   <= 1'b0;
-      in_valid <= 1'b0;
+      strobe <= 1'b0;
     end else begin
-      strobe   <= chirp_strobe;
-      in_valid <= scat_valid & scat_ready;
+      strobe <= chirp_strobe;
     end
   end
 
+  // scat_ready is still high in the first cycle of a core reset, so a record
+  // can be taken at the edge where the reset begins. in_valid and in_last keep
+  // it for one cycle instead of clearing, so that the reset's discard of an
+  // open table counts it (table closing below).
+  always_ff @(posedge clk) begin
+    in_valid <= scat_valid & scat_ready;
+  end
+
   // The record is captured whenever ready is high, so the port data reaches
   // the flops without the valid term. A record that finds no free buffer
   // stays here, because ready is low until it has been written.
   always_ff @(posedge clk) begin
-    if (core_rst) begin
-      in_last <= 1'b0;
-    end else if (scat_ready) begin
+    if (scat_ready) begin
       in_last <= scat_last;
     end
   end
@@ -89,10 +94,19 @@
   assign open_after  = record_in ? ~in_last : (open_count != 9'd0);
   assign incomplete  = strobe & open_after;
 
+  // A core reset that finds a table open, or its remainder being discarded,
+  // leaves the ingest discarding up to the next scat_last, as a strobe does.
+  // With the configuration side also in reset, as at power-up, it starts idle.
   always_ff @(posedge clk) begin
     if (core_rst) begin
       open_count <= 9'd0;
-      draining   <= 1'b0;
+      if (cfg_in_reset) begin
+        draining <= 1'b0;
+      end else if (!draining) begin
+        draining <= open_after;
+      end else if (in_valid && in_last) begin
+        draining <= 1'b0;
+      end
     end else begin
       if (closing || incomplete) begin
         open_count <= 9'd0;
