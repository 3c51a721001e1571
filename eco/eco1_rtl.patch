diff --git a/rtl/csr_port.sv b/rtl/csr_port.sv
index 8f1518d..9b3073f 100644
--- a/rtl/csr_port.sv
+++ b/rtl/csr_port.sv
@@ -81,6 +81,8 @@ module csr_port
 
   // register port
   port_state_t       state;
+  logic              request_low_seen;
+  logic              leave_idle;
   logic              core_register;
   logic              start;
   logic              start_local;
@@ -217,8 +219,19 @@ module csr_port
     endcase
   end
 
+  // A request held high through a configuration reset is the abandoned
+  // access, so an access starts only after csr_req has been low since the
+  // port last left idle. The flag has no reset, since it must see the
+  // request during the reset. While the crossing is closed a core access
+  // waits in idle, so the flag stays set until the access is taken.
+  assign leave_idle = (state == PORT_IDLE) & (answer | start_send);
+
+  always_ff @(posedge cfg_clk) begin
+    request_low_seen <= ~csr_req | (request_low_seen & ~leave_idle);
+  end
+
   // access steps
-  assign start        = ~cfg_rst & (state == PORT_IDLE) & csr_req;
+  assign start        = ~cfg_rst & (state == PORT_IDLE) & csr_req & request_low_seen;
   assign start_local  = start & ~core_register;
   assign start_send   = start & core_register & ~crossing_closed;
   assign answer_reset = core_down_sync & ((start & core_register) | (state == PORT_WAIT));
diff --git a/rtl/echo_slice.sv b/rtl/echo_slice.sv
index 67b5f1a..18fafbd 100644
--- a/rtl/echo_slice.sv
+++ b/rtl/echo_slice.sv
@@ -122,16 +122,18 @@ module echo_slice
   logic [LANES-1:0][7:0]  lane_word_offset;
 
   sample_in u_sample_in (
-    .clk        (clk),
-    .core_rst   (core_rst),
-    .init_busy  (init_busy),
-    .scan_en    (scan_en),
-    .rx_valid   (rx_valid),
-    .rx_i       (rx_i),
-    .rx_q       (rx_q),
-    .word_cycle (word_cycle),
-    .cadence_on (cadence_on),
-    .word_data  (word_data)
+    .clk           (clk),
+    .core_rst      (core_rst),
+    .init_busy     (init_busy),
+    .scan_en       (scan_en),
+    .rx_valid      (rx_valid),
+    .ctrl_head     (ctrl_head),
+    .casc_in_valid (casc_in_valid),
+    .rx_i          (rx_i),
+    .rx_q          (rx_q),
+    .word_cycle    (word_cycle),
+    .cadence_on    (cadence_on),
+    .word_data     (word_data)
   );
 
   delay_line u_delay_line (
diff --git a/rtl/range_sort.sv b/rtl/range_sort.sv
index bff2c05..a72deca 100644
--- a/rtl/range_sort.sv
+++ b/rtl/range_sort.sv
@@ -65,7 +65,7 @@ module range_sort
   assign record_step = index != 9'd0;
   assign pass_end    = record_pass && phase && !record_left;
   assign prefix_end  = (state == PREFIX) && phase && (index == 9'd255);
-  assign select_end  = (state == SELECT) && (index == 9'd255);
+  assign select_end  = (state == SELECT) && (index == record_total - 9'd1);
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -144,7 +144,7 @@ module range_sort
   logic read_last;
   logic select_last;
 
-  assign list_read = (state == SELECT) && (index < record_total);
+  assign list_read = state == SELECT;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -225,17 +225,30 @@ module range_sort
   logic        counts_write;
   logic [7:0]  counts_addr;
   logic [31:0] counts_wdata;
-  // Only the low byte of a counts word is used.
+  // Only the low byte and the epoch bit of a counts word are used.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [31:0] counts_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]  count_value;
   logic [7:0]  prefix_sum;
+  logic        counts_epoch;
 
   // Counts and pointers are kept modulo 256. Only a table of 256 records in
   // one bin wraps a count, and then every later bin is empty, so every start
   // pointer that a record uses is still exact.
-  assign count_value = counts_rdata[7:0];
+  //
+  // Each word carries the epoch of the table that wrote it, and a word of an
+  // older table reads as zero. The prefix pass writes every word, so one bit
+  // tells the tables apart and no pass clears the memory after a sort.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      counts_epoch <= 1'b0;
+    end else if (state == TAKE) begin
+      counts_epoch <= ~counts_epoch;
+    end
+  end
+
+  assign count_value = (counts_rdata[8] == counts_epoch) ? counts_rdata[7:0] : 8'd0;
 
   always_comb begin
     counts_enable = 1'b0;
@@ -250,14 +263,11 @@ module range_sort
       counts_enable = record_step;
       counts_write  = phase;
       counts_addr   = current_bin;
-      counts_wdata  = 32'(count_value + 8'd1);
+      counts_wdata  = {23'd0, counts_epoch, count_value + 8'd1};
     end else if (state == PREFIX) begin
       counts_enable = 1'b1;
       counts_write  = phase;
-      counts_wdata  = 32'(prefix_sum);
-    end else if (state == SELECT) begin
-      counts_enable = 1'b1;
-      counts_write  = 1'b1;
+      counts_wdata  = {23'd0, counts_epoch, prefix_sum};
     end
   end
 
diff --git a/rtl/sample_in.sv b/rtl/sample_in.sv
index 0bac14d..aff8f30 100644
--- a/rtl/sample_in.sv
+++ b/rtl/sample_in.sv
@@ -9,6 +9,8 @@ module sample_in (
   input  logic         init_busy,
   input  logic         scan_en,
   input  logic         rx_valid,
+  input  logic         ctrl_head,
+  input  logic         casc_in_valid,
   input  logic [15:0]  rx_i,
   input  logic [15:0]  rx_q,
   output logic [2:0]   word_cycle,
@@ -20,6 +22,7 @@ module sample_in (
   logic [31:0]       sample;
   logic [2:0][31:0]  stage;
   logic              init_tail;
+  logic              beat_last;
 
   // input register
   always_ff @(posedge clk) begin
@@ -33,7 +36,13 @@ module sample_in (
     init_tail <= init_busy;
   end
 
-  assign cadence_start = rx_valid & ~cadence_on & ~init_busy & ~init_tail;
+  // Upstream beats come on the sample phase, so a slice restarted alone in a
+  // running chain never starts its cadence in the cycle after a beat.
+  always_ff @(posedge clk) begin
+    beat_last <= casc_in_valid;
+  end
+
+  assign cadence_start = rx_valid & ~cadence_on & ~init_busy & ~init_tail & (ctrl_head | ~beat_last);
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
diff --git a/rtl/tap_alloc.sv b/rtl/tap_alloc.sv
index f297bed..1919c70 100644
--- a/rtl/tap_alloc.sv
+++ b/rtl/tap_alloc.sv
@@ -30,19 +30,18 @@ module tap_alloc
   // Arrivals and the strobe
   // ==========================================================================
 
-  logic queue_deferred;
-  logic queue_arrival;
+  logic replace_deferred;
   logic load_queue;
   logic load;
   logic commit;
   logic switch_armed;
 
-  // An empty command and a finished queue in the same cycle are taken one
-  // after the other, the queue last, so that each replacement is counted.
-  // The queue keeps its records until the next selection starts.
-  assign queue_arrival = queue_done | queue_deferred;
-  assign load_queue    = queue_arrival & ~empty_cmd;
-  assign load          = load_queue | empty_cmd;
+  // An empty command and a finished queue in the same cycle are taken as the
+  // empty set replaced at once by the queue's, so the sorted set waits from
+  // its usual cycle. Where a set was already waiting, its own replacement is
+  // counted one cycle later.
+  assign load_queue = queue_done;
+  assign load       = queue_done | empty_cmd;
 
   // The strobe sees the sets as they stand at the start of its cycle, so a
   // set that arrives with it waits for the next strobe.
@@ -50,21 +49,21 @@ module tap_alloc
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      queue_deferred  <= 1'b0;
-      set_waiting     <= 1'b0;
-      switch_armed    <= 1'b0;
-      tap_switch      <= 1'b0;
-      set_loaded      <= 1'b0;
-      not_ready_event <= 1'b0;
-      replaced_event  <= 1'b0;
+      replace_deferred <= 1'b0;
+      set_waiting      <= 1'b0;
+      switch_armed     <= 1'b0;
+      tap_switch       <= 1'b0;
+      set_loaded       <= 1'b0;
+      not_ready_event  <= 1'b0;
+      replaced_event   <= 1'b0;
     end else begin
-      queue_deferred  <= queue_arrival & empty_cmd;
-      set_waiting     <= load | (set_waiting & ~commit);
-      switch_armed    <= commit | (switch_armed & ~tap_switch);
-      tap_switch      <= (commit | switch_armed) & (word_cycle == 3'd7);
-      set_loaded      <= load_queue;
-      not_ready_event <= strobe & ~set_waiting;
-      replaced_event  <= load & set_waiting & ~commit;
+      replace_deferred <= empty_cmd & queue_done & set_waiting & ~commit;
+      set_waiting      <= load | (set_waiting & ~commit);
+      switch_armed     <= commit | (switch_armed & ~tap_switch);
+      tap_switch       <= (commit | switch_armed) & (word_cycle == 3'd7);
+      set_loaded       <= load_queue;
+      not_ready_event  <= strobe & ~set_waiting;
+      replaced_event   <= (load & set_waiting & ~commit) | (empty_cmd & queue_done) | replace_deferred;
     end
   end
 
@@ -164,7 +163,8 @@ module tap_alloc
   assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
     !tap_switch || word_cycle == 3'd0);
 
+  // A second replacement in one cycle would be lost from the count.
   assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
-    !(queue_done && queue_deferred));
+    !(replace_deferred && load));
 
 endmodule
