diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=core_reset",
       "+test=cfg_reset +cfg_period_ns=10",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=reset_mid_table",
+      "+test=strobe_in_sort"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/echo_model.sv b/model/echo_model.sv
--- a/model/echo_model.sv
+++ b/model/echo_model.sv
@@ -34,9 +34,8 @@
   // this many cycles after it falls.
   localparam int RESET_LAG       = 6;
 
-  // The configuration side sees the core's reset state through a
-  // synchronizer, so decisions near either edge of it are left open.
-  localparam int CROSSING_MARGIN = 48;
+  // ID version, release 2.1
+  localparam logic [7:0] ID_VERSION = 8'h21;
 
   // register addresses
   localparam logic [9:0] ADDR_ID           = 10'h000;
@@ -254,6 +253,10 @@
     longint   enable_window_end;
     bit       chan_en_known;
 
+    // clock ratio and crossing margin
+    real    cfg_ratio;
+    int     crossing_margin;
+
     // reset tracking, cycles of clk
     bit     in_reset;
     longint reset_fall;
@@ -266,6 +269,16 @@
     logic [255:0] soft_other[RESET_LAG];
     longint soft_until;
 
+    // state found by the last core reset
+    bit     reset_settled;
+    bit     reset_head;
+    bit     reset_head_known;
+    bit     reset_open;
+    bit     lag_discarding;
+    int     lag_count;
+    longint config_start[$];
+    longint config_end[$];
+
     // cadence and samples
     bit     started;
     bit     casc_in_last;
@@ -348,6 +361,12 @@
       soft_until = -1;
       reset_start.push_back(0);
       reset_end.push_back(-1);
+
+      // Power-up asserts both resets together, so the state starts cleared.
+      reset_settled = 1;
+      config_start.push_back(0);
+      config_end.push_back(-1);
+      set_periods(0.941, 10.0);
       access_in_reset = 0;
       access_in_reset_known = 1;
       strobes_switched = 0;
@@ -359,6 +378,19 @@
       clear_core();
     endfunction
 
+    // The core's reset acts within four cycles of rst_n and its state is
+    // registered once more. The configuration side sees it after up to three
+    // cfg_clk edges, and an access starts at the next edge.
+    function void set_periods(real clk_ns, real cfg_ns);
+      cfg_ratio = cfg_ns / clk_ns;
+      crossing_margin = int'($ceil(5.0 + 4.0 * cfg_ratio));
+    endfunction
+
+    // both resets low together for five cfg_clk periods
+    function int power_up_cycles();
+      return int'($ceil(5.0 * cfg_ratio)) + 2;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Core reset state
     // ------------------------------------------------------------------------
@@ -420,6 +452,54 @@
       end
     endfunction
 
+    // 1: the core saw the configuration side in reset while its own reset
+    // acted, 0: it did not, 2: either. The core's reset acts from 1 to 4
+    // cycles after rst_n falls until 1 or 2 after it rises. The configuration
+    // side's reset reaches the core 2 to 3 cfg_clk periods and up to 3 cycles
+    // after cfg_rst_n falls, and stays 4 to 5 periods after it rises. The
+    // bench's calls may lie a cycle off the port.
+    function int config_seen(longint fall, longint rise);
+      bit maybe;
+      maybe = 0;
+      foreach (config_start[index]) begin
+        real config_fall;
+        real config_rise;
+        config_fall = real'(config_start[index]);
+        config_rise = (config_end[index] < 0) ? real'(now + 1000000) : real'(config_end[index]);
+        if (max_of(fall + 4, config_fall + 3.0 * cfg_ratio + 4.0)
+            <= min_of(rise + 1, config_rise + 4.0 * cfg_ratio))
+          return 1;
+        if (max_of(fall + 1, config_fall + 2.0 * cfg_ratio)
+            <= min_of(rise + 3, config_rise + 5.0 * cfg_ratio + 4.0))
+          maybe = 1;
+      end
+      return maybe ? 2 : 0;
+    endfunction
+
+    static function real max_of(real a, real b);
+      return (a > b) ? a : b;
+    endfunction
+
+    static function real min_of(real a, real b);
+      return (a < b) ? a : b;
+    endfunction
+
+    // A core reset alone keeps CTRL.HEAD and leaves the ingest discarding
+    // the rest of a table that it found open. With the configuration side
+    // also in reset, as at power-up, both start cleared.
+    function void settle_reset();
+      int seen;
+      reset_settled = 1;
+      seen = config_seen(reset_fall, reset_rise);
+      if (seen == 2 && (reset_head || !reset_head_known || reset_open))
+        fail("testbench placed a configuration reset where the model cannot tell whether the core saw it");
+      if (seen != 0) begin
+        head = 0;
+        ctrl_known = 1;
+        discarding = 0;
+      end
+    endfunction
+
     function void fail(string message);
       errors++;
       $display("MODEL ERROR %s cycle %0d: %s", name, now, message);
@@ -803,6 +883,8 @@
         return;
       end
 
+      // A held strobe leaves the old set active, and its tap count shown,
+      // until the cadence starts.
       strobes_switched++;
       if (!started) begin
         held_set = waiting;
@@ -815,9 +897,9 @@
         entry.word = (after < 0) ? 0 : after / 8 + 1;
         entry.set = waiting;
         switches.push_back(entry);
+        active_count = waiting.taps.size();
+        last_switch_cycle = now;
       end
-      active_count = waiting.taps.size();
-      last_switch_cycle = now;
       waiting = null;
     endfunction
 
@@ -854,15 +936,39 @@
           reset_end.push_back(-1);
         end
         if (!in_reset || reset_rise >= 0) begin
+          if (!reset_settled)
+            settle_reset();
+          reset_head = head;
+          reset_head_known = ctrl_known;
+          reset_open = open_count > 0 || discarding;
+          lag_discarding = discarding;
+          lag_count = open_count;
+          reset_settled = 0;
           in_reset = 1;
           reset_fall = now;
           reset_rise = -1;
           clear_core();
+          head = reset_head;
+          ctrl_known = reset_head_known;
+          discarding = reset_open;
         end
       end else if (in_reset && reset_rise < 0) begin
         reset_rise = now;
       end
 
+      // Records taken at the port until scat_ready falls, in the reset's
+      // first cycle at the latest, belong to the table that the reset finds.
+      if (in_reset && now <= soft_until && scat_valid && scat_ready === 1'b1 && !reset_settled) begin
+        if (lag_discarding)
+          lag_discarding = !scat_last;
+        else
+          lag_count = scat_last ? 0 : lag_count + 1;
+        reset_open = lag_count > 0 || lag_discarding;
+        discarding = reset_open;
+      end
+      if (in_reset && reset_rise >= 0 && now >= reset_rise + 4 && !reset_settled)
+        settle_reset();
+
       // outputs, judged once the power-up reset has acted
       if (now < 8) begin
         ;
@@ -954,6 +1060,8 @@
           entry.set = held_set;
           switches.push_back(entry);
           strobe_held = 0;
+          active_count = held_set.taps.size();
+          last_switch_cycle = now;
         end
       end
       if (started && (now - rx0) % 2 == 0) begin
@@ -1077,9 +1185,9 @@
         longint rise;
         fall = reset_start[index];
         rise = (reset_end[index] < 0) ? now + 1000000 : reset_end[index];
-        if (start >= fall + CROSSING_MARGIN && start <= rise)
+        if (start >= fall + crossing_margin && start <= rise)
           return 1;
-        if (ack + 8 >= fall && start <= rise + CROSSING_MARGIN)
+        if (ack + 8 >= fall && start <= rise + crossing_margin)
           return 2;
       end
       return 0;
@@ -1092,9 +1200,9 @@
         longint rise;
         fall = reset_start[index];
         rise = (reset_end[index] < 0) ? now + 1000000 : reset_end[index];
-        if (start >= fall + CROSSING_MARGIN && ack <= rise)
+        if (start >= fall + crossing_margin && ack <= rise)
           return 1;
-        if (ack + 8 >= fall && start <= rise + CROSSING_MARGIN)
+        if (ack + 8 >= fall && start <= rise + crossing_margin)
           return 2;
       end
       return 0;
@@ -1244,7 +1352,7 @@
       case (address)
         ADDR_ID: begin
           logic [31:0] id;
-          id = {16'hEC51, 8'h01, 8'(lanes)};
+          id = {16'hEC51, ID_VERSION, 8'(lanes)};
           if (got !== id)
             return $sformatf("ID read %h, expected %h", got, id);
           return "";
@@ -1324,7 +1432,7 @@
             mask[1] = 1;
             value[1] = 1;
           end
-          if (start > last_switch_cycle + 64 && switches.size() == 0 && !strobe_held) begin
+          if (start > last_switch_cycle + 64 && switches.size() == 0) begin
             mask[11:8] = 4'hF;
             value[11:8] = active_count;
           end
@@ -1353,9 +1461,19 @@
     // Configuration reset
     // ------------------------------------------------------------------------
 
+    // cfg_rst_n falls
+    function void configuration_reset_start();
+      if (config_end[config_end.size() - 1] < 0)
+        return;
+      config_start.push_back(now);
+      config_end.push_back(-1);
+    endfunction
+
+    // cfg_rst_n rises
     function void configuration_reset();
       access_in_reset = 0;
       access_in_reset_known = 1;
+      config_end[config_end.size() - 1] = now;
     endfunction
 
   endclass
diff --git a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -19,15 +19,12 @@
 BENCH_MODELS  = $(wildcard tb/models/*.sv)
 BENCH_RUNS    = test=workload test=taps test=tables test=reset_mid_sort test=counters \
                 test=cascade test=registers test=core_reset test=cfg_reset \
-                test=random,seed=1 test=random,seed=2
-CHAIN_RUNS    = seed=1 seed=2
+                test=random,seed=1 test=random,seed=2 test=reset_mid_table test=strobe_in_sort
+CHAIN_RUNS    = seed=1 seed=2 test=head_reset
 # The period of clk for the runs: 0.941 ns, or 0.8 at the faster grade. The
-# model's crossing margin of 48 cycles covers a cfg_clk period of at most 11.5
-# clk periods, so the main bench cannot run cfg_clk at 10 ns against 800 ps.
-# make bench-1250 runs it at 8.5 ns, the ratio of 10 ns to 941 ps, as the
-# sign-off of the faster grade does. make bench-1250-cfg-9.2 runs it at 11.5
-# clk periods, where the tables run fails: its sweep of TABLE_CMD.EMPTY lands
-# 38 to 53 cycles after the end of the sort and never on it.
+# model's margin around a core reset follows the cfg_clk period, so make
+# bench-1250 runs cfg_clk at 10 ns as the chip does. make bench-1250-cfg-9.2
+# runs it at 9.2 ns, 11.5 clk periods.
 BENCH_PERIOD_NS ?= 0.941
 BENCH_EXTRA     ?=
 BENCH_LOGS      ?= $(BENCH_DIR)
@@ -60,7 +57,7 @@
 	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
 	done; \
 	for run in $(CHAIN_RUNS); do \
-	  $(BENCH_DIR)/chain/bench +$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOGS)/chain/$$run.log 2>&1; \
+	  $(BENCH_DIR)/chain/bench +$$run $(BENCH_EXTRA) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOGS)/chain/$$run.log 2>&1; \
 	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/chain/$$run.log | tail -1); \
 	  echo "chain $$run: $${verdict:-no verdict}"; \
 	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
@@ -70,7 +67,7 @@
 bench-1250 bench-1250-cfg-9.2: bench-1250%: $(BENCH_DIR)/slice/bench $(BENCH_DIR)/chain/bench
 	@mkdir -p $(BENCH_DIR)/1250$*/slice $(BENCH_DIR)/1250$*/chain
 	@$(MAKE) --no-print-directory bench BENCH_PERIOD_NS=0.8 BENCH_LOGS=$(BENCH_DIR)/1250$* \
-	  BENCH_EXTRA=+cfg_period_ns=$(if $*,$(patsubst -cfg-%,%,$*),8.5)
+	  BENCH_EXTRA=+cfg_period_ns=$(if $*,$(patsubst -cfg-%,%,$*),10)
 
 .PHONY: sine check-sine model-test bench bench-1250 bench-1250-cfg-9.2
 
diff --git a/tb/echo_chain_tb.sv b/tb/echo_chain_tb.sv
--- a/tb/echo_chain_tb.sv
+++ b/tb/echo_chain_tb.sv
@@ -18,6 +18,7 @@
 
   real    clk_period_ns = 0.941;
   real    cfg_period_ns = 10.0;
+  string  test_name     = "chain";
   int     seed          = 1;
   int     chirps        = 4;
   longint cycle_limit   = 40000;
@@ -28,6 +29,7 @@
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
+    void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("chirps=%d", chirps));
   end
@@ -153,7 +155,7 @@
     if (errors == 0 && model_errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL chain: %0d bench and %0d model errors", errors, model_errors);
+      $display("BENCH FAIL %s: %0d bench and %0d model errors", test_name, errors, model_errors);
     $finish;
   endfunction
 
@@ -171,12 +173,14 @@
   longint  trace_from  = -1;
   initial void'($value$plusargs("trace_from=%d", trace_from));
 
-  bit      rst_request = 1;
-  bit      restart     = 0;
-  bit      restart_on  = 0;
-  bit      rx_run      = 0;
-  bit      rx_started  = 0;
-  longint  rx_zero     = 0;
+  bit      rst_request  = 1;
+  bit      restart      = 0;
+  bit      restart_on   = 0;
+  bit      head_restart = 0;
+  bit      phase_only   = 0;
+  bit      rx_run       = 0;
+  bit      rx_started   = 0;
+  longint  rx_zero      = 0;
   record_t stream_data [SLICES][$];
   bit      stream_last [SLICES][$];
   longint  strobe_cycles[$];
@@ -217,7 +221,7 @@
       $finish;
     end
 
-    rst_n <= {!(rst_request || restart), !rst_request};
+    rst_n <= {!(rst_request || restart), !(rst_request || head_restart)};
     restart_valid <= restart_on;
     if (rst_request) begin
       rx_run = 0;
@@ -258,7 +262,7 @@
       head_rx_i <= 16'($signed(16'($urandom)) >>> 1);
       head_rx_q <= 16'($signed(16'($urandom)) >>> 1);
     end else begin
-      head_rx_valid <= rx_started ? 1'($urandom) : 1'b0;
+      head_rx_valid <= rx_started && !phase_only ? 1'($urandom) : 1'b0;
       head_rx_i <= 16'($urandom);
       head_rx_q <= 16'($urandom);
     end
@@ -355,7 +359,7 @@
     while ((cycle + 1 - rx_zero) % 2 != parity)
       wait_cycles(1);
     restart = 0;
-    wait_cycles(262 + CROSSING_MARGIN + 16);
+    wait_cycles(262 + models[1].crossing_margin + 16);
     if (models[1].in_reset)
       bench_error("slice 1 did not leave reset");
     else if (!models[1].started || (models[1].rx0 - rx_zero) % 2 != 0)
@@ -364,6 +368,51 @@
     csr_write(1, ADDR_CTRL, 32'h1);
   endtask
 
+  // Core reset of the head alone while both slices render, its rx_valid
+  // high on the sample phase only. The reset ends in a cycle of the given
+  // parity, and with CTRL.HEAD kept the head's beats must carry slice 1's
+  // taps to the tail again without a CTRL write.
+  task automatic restart_head(int parity);
+    longint beats;
+    head_restart = 1;
+    wait_cycles(30);
+    while ((cycle + 1 - rx_zero) % 2 != parity)
+      wait_cycles(1);
+    head_restart = 0;
+    wait_cycles(262 + models[0].crossing_margin + 16);
+    if (models[0].in_reset) begin
+      bench_error("slice 0 did not leave reset");
+      return;
+    end
+    if (!models[0].started || (models[0].rx0 - rx_zero) % 2 != 0)
+      bench_error($sformatf("slice 0, reset ending on parity %0d, did not start on the sample phase", parity));
+    beats = 0;
+    repeat (400) begin
+      @(tick);
+      if (casc_out_valid[1] === 1'b1 && casc_out_data[1] !== '0)
+        beats++;
+    end
+    if (beats == 0)
+      bench_error($sformatf("slice 1's taps did not reach the tail after the head's reset ending on parity %0d",
+                            parity));
+    csr_check(0, ADDR_CTRL);
+  endtask
+
+  task automatic test_head_reset();
+    phase_only = 1;
+    for (int chirp = 0; chirp < 3; chirp++) begin
+      if (chirp > 0)
+        restart_head(chirp - 1);
+      send_table(0, $urandom_range(1, 256));
+      send_table(1, $urandom_range(1, 256));
+      wait_cycles(SORT_BOUND + 300);
+      strobe_cycles.push_back(cycle + 2);
+      wait_cycles(400);
+    end
+    csr_write(0, ADDR_CTRL, 32'h3);
+    wait_cycles(400);
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -373,15 +422,19 @@
       models[slice] = new(int'(echo_pkg::LANES), $sformatf("slice %0d", slice));
     #1;
     void'($urandom(seed));
+    for (int slice = 0; slice < SLICES; slice++)
+      models[slice].set_periods(clk_period_ns, cfg_period_ns);
     @(tick);
 
     // both resets, then each slice's role
-    wait_cycles(48);
+    wait_cycles(models[0].power_up_cycles());
     rst_request = 0;
     @(posedge cfg_clk);
     #1;
     cfg_rst_n = 1'b1;
-    wait_cycles(260 + CROSSING_MARGIN + 16);
+    for (int slice = 0; slice < SLICES; slice++)
+      models[slice].configuration_reset();
+    wait_cycles(260 + models[0].crossing_margin + 16);
     if (models[0].in_reset || models[1].in_reset)
       bench_error("a slice did not leave reset");
     csr_write(0, ADDR_CTRL, 32'h3);
@@ -390,23 +443,29 @@
     head_casc_on = 1;
     rx_run = 1;
 
-    // a new table for each slice every chirp, and slice 1 restarted alone
-    // before the second and third
-    for (int chirp = 0; chirp < chirps; chirp++) begin
-      if (chirp == 1 || chirp == 2)
-        restart_slice(chirp - 1);
-      send_table(0, $urandom_range(1, 256));
-      send_table(1, $urandom_range(1, 256));
-      wait_cycles(SORT_BOUND + 300);
-      strobe_cycles.push_back(cycle + 2);
-      wait_cycles(400);
+    // A new table for each slice every chirp. Slice 1 is restarted alone
+    // before the second and third, or the head in the head_reset run.
+    if (test_name == "head_reset") begin
+      test_head_reset();
+    end else if (test_name == "chain") begin
+      for (int chirp = 0; chirp < chirps; chirp++) begin
+        if (chirp == 1 || chirp == 2)
+          restart_slice(chirp - 1);
+        send_table(0, $urandom_range(1, 256));
+        send_table(1, $urandom_range(1, 256));
+        wait_cycles(SORT_BOUND + 300);
+        strobe_cycles.push_back(cycle + 2);
+        wait_cycles(400);
+      end
+    end else begin
+      bench_error($sformatf("unknown test %s", test_name));
     end
 
     for (int slice = 0; slice < SLICES; slice++)
       for (int counter = 0; counter < COUNTERS; counter++)
         csr_check(slice, ADDR_COUNTER_BASE + 10'(counter));
     wait_cycles(40);
-    $display("chain: %0d cycles, %0d records, %0d and %0d values limited", cycle, records_accepted,
+    $display("%s: %0d cycles, %0d records, %0d and %0d values limited", test_name, cycle, records_accepted,
              models[0].saturated_values, models[1].saturated_values);
     finish_run();
   end
diff --git a/tb/echo_slice_tb.sv b/tb/echo_slice_tb.sv
--- a/tb/echo_slice_tb.sv
+++ b/tb/echo_slice_tb.sv
@@ -778,14 +778,15 @@
   task automatic power_up();
     rst_request = 1;
     cfg_rst_n = 1'b0;
-    wait_cycles(48);
+    model.configuration_reset_start();
+    wait_cycles(model.power_up_cycles());
     rst_request = 0;
     @(posedge cfg_clk);
     #1;
     cfg_rst_n = 1'b1;
     model.configuration_reset();
     wait_ready();
-    wait_cycles(CROSSING_MARGIN + 16);
+    wait_cycles(model.crossing_margin + 16);
   endtask
 
   // Core reset alone. The sample source keeps toggling while it acts.
@@ -798,7 +799,7 @@
     rst_request = 0;
     wait_ready();
     if (settle)
-      wait_cycles(CROSSING_MARGIN + 16);
+      wait_cycles(model.crossing_margin + 16);
   endtask
 
   task automatic configure(bit head, bit enable, logic [7:0] chan_en);
@@ -1276,11 +1277,10 @@
 
   localparam logic [9:0] ADDR_OVERFLOW = ADDR_COUNTER_BASE + 10'(OVERFLOW);
 
-  // The table of the EMPTY sweep sorts in 543 cycles, about 51 cfg_clk
-  // cycles. A write raised after EMPTY_EDGE edges reaches the core a few
-  // cycles after the next edge.
-  localparam int EMPTY_EDGE   = 51;
+  // A write raised empty_edge cfg_clk edges after the reference edge of
+  // the EMPTY sweep reaches the core a few cycles after the next edge.
   localparam int EMPTY_SHIFTS = 16;
+  int            empty_edge   = 51;
 
   task automatic test_tables();
     bit          acked;
@@ -1448,6 +1448,11 @@
     send_table(records, 1, 0);
     wait_stream_empty();
     wait_sorted(measured);
+
+    // The edge count follows the sort time and the clock ratio, so that the
+    // first round's write lands about 8 cycles after the end of the sort and
+    // the rounds step it back across that cycle.
+    empty_edge = int'($floor((measured + 10) * clk_period_ns / cfg_period_ns + 0.5)) - 1;
     for (int round = 0; round < 2 * EMPTY_SHIFTS; round++) begin
       longint reference;
       strobe();
@@ -1465,7 +1470,7 @@
       wait_stream_empty();
       race_end = last_accept_cycle + measured;
       strobe_at(race_end);
-      while (cfg_cycle < reference + EMPTY_EDGE) begin
+      while (cfg_cycle < reference + empty_edge) begin
         @(posedge cfg_clk);
         #1;
       end
@@ -1625,12 +1630,12 @@
   endtask
 
   // Returns 1 ns after a cfg_clk edge from which the port's start edge of a
-  // write raised EMPTY_EDGE edges later lies a fixed number of clk edges
+  // write raised empty_edge edges later lies a fixed number of clk edges
   // ahead. The count depends on where the edge falls in its clk period, so
   // edges are skipped until it has its usual value.
   function automatic int edges_ahead(real phase);
     real span;
-    span = (EMPTY_EDGE + 1) * cfg_period_ns;
+    span = (empty_edge + 1) * cfg_period_ns;
     return int'($floor((phase + span) / clk_period_ns)) - int'($floor((phase + 1.0) / clk_period_ns));
   endfunction
 
@@ -1680,6 +1685,9 @@
     wait_stream_empty();
     wait_sorted(sort_cycles);
     strobe();
+
+    // tap count while the strobe is held
+    csr_check(ADDR_SCENE_STATUS);
     start_samples(SAMPLES_RANDOM, 0);
 
     // channel 2 is zero until input sample 0 reaches delay 1,022
@@ -1702,6 +1710,257 @@
   endtask
 
   // ==========================================================================
+  // Test: core reset in mid-table
+  // ==========================================================================
+
+  // Records of gain at most 63/128, with one at 63/64 in the given place.
+  // Delays stay under 64, so that every kept tap renders soon after a switch.
+  function automatic void weak_table(int size, int strongest, output record_t records[$]);
+    records = {};
+    for (int index = 0; index < size; index++)
+      records.push_back(make_record($urandom_range(0, 63), $urandom_range(0, 7), $urandom_range(1, 63),
+                                    $urandom_range(1, 3), 24'($urandom), 16'($urandom)));
+    records[strongest] = make_record(33, 5, 63, 0, 24'h01C000, 16'h2400);
+  endfunction
+
+  // Cycles in which a beat carried a nonzero value.
+  task automatic count_nonzero(longint cycles, output longint beats);
+    beats = 0;
+    repeat (cycles) begin
+      @(tick);
+      if (seen_valid && seen_data !== '0)
+        beats++;
+    end
+  endtask
+
+  // A complete table after the remainder, which must be rendered.
+  task automatic whole_table_rendered(string name);
+    record_t records[$];
+    int      sort_cycles;
+    longint  beats;
+    weak_table(100, 57, records);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    wait_sorted(sort_cycles);
+    strobe();
+    wait_cycles(100);
+    csr_check(ADDR_SCENE_STATUS);
+    count_nonzero(400, beats);
+    if (beats == 0)
+      bench_error($sformatf("%s: the whole table after the remainder was not rendered", name));
+  endtask
+
+  // The remainder streams in after the reset and must form no table, so
+  // the strobe finds no set and the head slice sends zeros.
+  task automatic remainder_discarded(string name);
+    longint beats;
+    wait_stream_empty();
+    wait_cycles(20);
+    csr_check(ADDR_SCENE_STATUS);
+    wait_cycles(SORT_BOUND + 100);
+    csr_check(ADDR_SCENE_STATUS);
+    start_samples(SAMPLES_RANDOM, 1);
+    strobe();
+    wait_cycles(100);
+    csr_check(ADDR_SCENE_STATUS);
+    csr_check(ADDR_COUNTER_BASE + NOT_READY);
+    count_nonzero(300, beats);
+    if (beats != 0)
+      bench_error($sformatf("%s: %0d beats rendered after the remainder", name, beats));
+  endtask
+
+  task automatic test_reset_mid_table();
+    record_t records[$];
+    record_t rest[$];
+    int      sort_cycles;
+    longint  beats;
+
+    cycle_limit = 100000;
+    power_up();
+    configure(1, 1, 8'hFF);
+    start_samples(SAMPLES_RANDOM, 1);
+
+    // a set renders before the reset
+    weak_table(20, 3, records);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    wait_sorted(sort_cycles);
+    strobe();
+    wait_cycles(200);
+
+    // Core reset after record 30 of 100, the strongest being record 10. The
+    // sender holds record 31 through the reset, then sends the rest.
+    weak_table(100, 9, records);
+    rest = records[30:99];
+    records = records[0:29];
+    send_table(records, 0, 0);
+    wait_stream_empty();
+    wait_cycles(10);
+    rst_request = 1;
+    rx_noise = 1;
+    wait_cycles(40);
+    send_table(rest, 1, 0);
+    rx_noise = 0;
+    rst_request = 0;
+    wait_ready();
+    wait_cycles(model.crossing_margin + 16);
+    configure(1, 1, 8'hFF);
+    remainder_discarded("reset in an open table");
+    whole_table_rendered("reset in an open table");
+
+    // core reset while the rest of a table closed by a strobe is discarded
+    weak_table(60, 4, records);
+    rest = records[20:59];
+    records = records[0:19];
+    send_table(records, 0, 0);
+    wait_stream_empty();
+    strobe();
+    records = rest[0:9];
+    rest = rest[10:39];
+    send_table(records, 0, 0);
+    wait_stream_empty();
+    csr_check(ADDR_COUNTER_BASE + INCOMPLETE);
+    wait_cycles(10);
+    rst_request = 1;
+    rx_noise = 1;
+    wait_cycles(40);
+    send_table(rest, 1, 0);
+    rx_noise = 0;
+    rst_request = 0;
+    wait_ready();
+    wait_cycles(model.crossing_margin + 16);
+    csr_check(ADDR_CTRL);
+    configure(1, 1, 8'hFF);
+    remainder_discarded("reset in a discarded remainder");
+    whole_table_rendered("reset in a discarded remainder");
+
+    // Both resets together, as at power-up: the ingest starts idle, so the
+    // remainder forms a table, and CTRL.HEAD is cleared.
+    weak_table(100, 9, records);
+    rest = records[30:99];
+    records = records[0:29];
+    send_table(records, 0, 0);
+    wait_stream_empty();
+    wait_cycles(10);
+    fork
+      power_up();
+      begin
+        wait_cycles(30);
+        send_table(rest, 1, 0);
+      end
+    join
+    csr_check(ADDR_CTRL);
+    wait_stream_empty();
+    wait_sorted(sort_cycles);
+    csr_check(ADDR_SCENE_STATUS);
+    configure(1, 1, 8'hFF);
+    start_samples(SAMPLES_RANDOM, 1);
+    strobe();
+    wait_cycles(100);
+    count_nonzero(300, beats);
+    if (beats == 0)
+      bench_error("after both resets the remainder was not rendered");
+
+    // A record taken as a core reset begins belongs to the table that the
+    // reset finds. The first record of a table, or the scat_last of an open
+    // one, is put on the bus at each offset from the fall of rst_n, before
+    // and after scat_ready falls.
+    for (int offset = 0; offset < 5; offset++)
+      for (int last = 0; last < 2; last++) begin
+        weak_table(20, 6, records);
+        rest = records;
+        if (last) begin
+          rest = records[19:19];
+          records = records[0:18];
+          send_table(records, 0, 0);
+          wait_stream_empty();
+        end
+        wait_cycles(10);
+        rst_request = 1;
+        wait_cycles(offset);
+        send_table(rest, 1, 0);
+        wait_cycles(40);
+        rst_request = 0;
+        wait_ready();
+        wait_cycles(model.crossing_margin + 16);
+        csr_write(ADDR_CTRL, 32'h3);
+        wait_stream_empty();
+        wait_cycles(20);
+        csr_check(ADDR_SCENE_STATUS);
+        wait_sorted(sort_cycles);
+        start_samples(SAMPLES_RANDOM, 1);
+        strobe();
+        wait_cycles(100);
+        csr_check(ADDR_SCENE_STATUS);
+        csr_check(ADDR_COUNTER_BASE + NOT_READY);
+      end
+    check_registers();
+  endtask
+
+  // ==========================================================================
+  // Test: strobe while the sorter runs and a set waits
+  // ==========================================================================
+
+  task automatic test_strobe_in_sort();
+    record_t records[$];
+    int      sort_cycles;
+    int      measured;
+    longint  complete;
+
+    cycle_limit = 30000;
+    power_up();
+    configure(1, 1, 8'hFF);
+    start_samples(SAMPLES_RANDOM, 1);
+
+    // T_sort of a 64-record table, known for the strobes below
+    random_table(64, 1, records);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    wait_sorted(measured);
+    strobe();
+    wait_cycles(200);
+
+    // an empty set waits: the strobe takes it and the sorted set waits after
+    csr_write(ADDR_TABLE_CMD, 32'h1);
+    wait_cycles(20);
+    random_table(64, 1, records);
+    model.expect_sort_cycles(measured);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    complete = last_accept_cycle;
+    strobe_at(complete + measured / 2);
+    wait_until(complete + measured / 2 + 40);
+    csr_check(ADDR_SCENE_STATUS);
+    csr_check(ADDR_COUNTER_BASE + NOT_READY);
+    wait_sorted(sort_cycles);
+    csr_check(ADDR_SCENE_STATUS);
+    csr_check(ADDR_COUNTER_BASE + REPLACED);
+    strobe();
+    wait_cycles(200);
+
+    // an older sorted set waits: the strobe takes it
+    random_table(64, 1, records);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    wait_sorted(sort_cycles);
+    random_table(64, 1, records);
+    model.expect_sort_cycles(measured);
+    send_table(records, 1, 0);
+    wait_stream_empty();
+    complete = last_accept_cycle;
+    strobe_at(complete + measured / 2);
+    wait_until(complete + measured / 2 + 40);
+    csr_check(ADDR_SCENE_STATUS);
+    csr_check(ADDR_COUNTER_BASE + NOT_READY);
+    wait_sorted(sort_cycles);
+    csr_check(ADDR_SCENE_STATUS);
+    csr_check(ADDR_COUNTER_BASE + REPLACED);
+    strobe();
+    wait_cycles(300);
+    check_registers();
+  endtask
+
+  // ==========================================================================
   // Test: saturation and counters
   // ==========================================================================
 
@@ -1877,7 +2136,8 @@
     // during the core's power-up reset the configuration side answers
     rst_request = 1;
     cfg_rst_n = 1'b0;
-    wait_cycles(20);
+    model.configuration_reset_start();
+    wait_cycles(model.power_up_cycles());
     @(posedge cfg_clk);
     #1;
     cfg_rst_n = 1'b1;
@@ -2029,7 +2289,7 @@
     csr_read(ADDR_STATUS, value);
     if (value[1] !== 1'b0)
       bench_error("STATUS.ACCESS_IN_RESET set by a core access after CORE_IN_RESET read 0");
-    wait_cycles(CROSSING_MARGIN + 16);
+    wait_cycles(model.crossing_margin + 16);
 
     // normal work resumes
     configure(0, 1, 8'hFF);
@@ -2053,7 +2313,7 @@
     rx_run = 1;
     strobe_at(cycle + 100);
     wait_ready();
-    wait_cycles(CROSSING_MARGIN + 16);
+    wait_cycles(model.crossing_margin + 16);
     casc_kind = CASCADE_RANDOM;
     rx_through = 0;
     configure(0, 1, 8'hFF);
@@ -2280,6 +2540,7 @@
     #1;
     cfg_abandon = 1;
     cfg_rst_n = 1'b0;
+    model.configuration_reset_start();
     repeat (length) @(posedge cfg_clk);
     #1;
     cfg_rst_n = 1'b1;
@@ -2376,13 +2637,7 @@
     #1;
     void'($urandom(seed));
 
-    // The model leaves register answers open for CROSSING_MARGIN cycles
-    // around a core reset, which must cover the synchronizer of
-    // CORE_IN_RESET (1 clk and 3 cfg_clk cycles) and the cfg_clk edge that
-    // starts an access.
-    if (CROSSING_MARGIN < 2.0 + 4.0 * cfg_period_ns / clk_period_ns)
-      bench_error($sformatf("a cfg_clk period of %0.1f ns is too long for the model's margin of %0d cycles",
-                            cfg_period_ns, CROSSING_MARGIN));
+    model.set_periods(clk_period_ns, cfg_period_ns);
     @(tick);
 
     case (test_name)
@@ -2396,6 +2651,8 @@
       "core_reset":    test_core_reset();
       "cfg_reset":     test_cfg_reset();
       "random":        test_random();
+      "reset_mid_table": test_reset_mid_table();
+      "strobe_in_sort": test_strobe_in_sort();
       default:         bench_error($sformatf("unknown test %s", test_name));
     endcase
 
