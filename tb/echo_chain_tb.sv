// ============================================================================
// echo_chain_tb.sv
// Two chained slices checked against the model
// ============================================================================

`timescale 1ns/1ps

module echo_chain_tb;

  import echo_model_pkg::*;

  // ==========================================================================
  // Clocks, run selection and watchdog
  // ==========================================================================

  localparam int SLICES      = 2;
  localparam int INPUT_DELAY = 4;

  real    clk_period_ns = 0.941;
  real    cfg_period_ns = 10.0;
  string  test_name     = "chain";
  int     seed          = 1;
  int     chirps        = 4;
  longint cycle_limit   = 40000;

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chirps=%d", chirps));
  end

  initial begin
    real high_ns;
    #0;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL chain: watchdog, simulation time ran out");
    $finish;
  end

  // ==========================================================================
  // Two slices: slice 0 is the head, slice 1 takes its cascade output
  // ==========================================================================

  logic [SLICES-1:0]       rst_n     = '0;
  logic                    cfg_rst_n = 1'b0;
  logic [SLICES-1:0]       rx_valid;
  logic [SLICES-1:0][15:0] rx_i;
  logic [SLICES-1:0][15:0] rx_q;
  logic [SLICES-1:0]       casc_in_valid;
  logic [255:0]            casc_in_data [SLICES];
  logic [SLICES-1:0]       casc_out_valid;
  logic [255:0]            casc_out_data [SLICES];
  logic [SLICES-1:0]       scat_valid = '0;
  logic [SLICES-1:0]       scat_last  = '0;
  logic [63:0]             scat_data [SLICES];
  logic [SLICES-1:0]       scat_ready;
  logic [SLICES-1:0]       chirp_strobe;
  logic [SLICES-1:0]       csr_req = '0;
  logic                    csr_we  = 1'b0;
  logic [9:0]              csr_addr  = '0;
  logic [31:0]             csr_wdata = '0;
  logic [SLICES-1:0]       csr_ack;
  logic [31:0]             csr_rdata [SLICES];
  logic [15:0]             scan_out [SLICES];

  // slice 0's inputs, delayed by four cycles for slice 1
  logic         head_rx_valid = 1'b0;
  logic [15:0]  head_rx_i     = '0;
  logic [15:0]  head_rx_q     = '0;
  logic         head_strobe   = 1'b0;
  logic         head_casc_valid = 1'b0;
  logic [255:0] head_casc_data  = '0;
  logic [INPUT_DELAY-1:0]       delayed_valid  = '0;
  logic [INPUT_DELAY-1:0][15:0] delayed_i      = '0;
  logic [INPUT_DELAY-1:0][15:0] delayed_q      = '0;
  logic [INPUT_DELAY-1:0]       delayed_strobe = '0;
  logic         restart_valid   = 1'b0;

  assign rx_valid[0]      = head_rx_valid;
  assign rx_i[0]          = head_rx_i;
  assign rx_q[0]          = head_rx_q;
  assign chirp_strobe[0]  = head_strobe;
  assign rx_valid[1]      = delayed_valid[INPUT_DELAY-1] | restart_valid;
  assign rx_i[1]          = delayed_i[INPUT_DELAY-1];
  assign rx_q[1]          = delayed_q[INPUT_DELAY-1];
  assign chirp_strobe[1]  = delayed_strobe[INPUT_DELAY-1];
  assign casc_in_valid[0] = head_casc_valid;
  assign casc_in_data[0]  = head_casc_data;
  assign casc_in_valid[1] = casc_out_valid[0];
  assign casc_in_data[1]  = casc_out_data[0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    echo_slice u_slice (
      .clk            (clk),
      .rst_n          (rst_n[slice]),
      .cfg_clk        (cfg_clk),
      .cfg_rst_n      (cfg_rst_n),
      .rx_valid       (rx_valid[slice]),
      .rx_i           (rx_i[slice]),
      .rx_q           (rx_q[slice]),
      .casc_in_valid  (casc_in_valid[slice]),
      .casc_in_data   (casc_in_data[slice]),
      .casc_out_valid (casc_out_valid[slice]),
      .casc_out_data  (casc_out_data[slice]),
      .scat_valid     (scat_valid[slice]),
      .scat_last      (scat_last[slice]),
      .scat_data      (scat_data[slice]),
      .scat_ready     (scat_ready[slice]),
      .chirp_strobe   (chirp_strobe[slice]),
      .csr_req        (csr_req[slice]),
      .csr_we         (csr_we),
      .csr_addr       (csr_addr),
      .csr_wdata      (csr_wdata),
      .csr_ack        (csr_ack[slice]),
      .csr_rdata      (csr_rdata[slice]),
      .scan_en        (1'b0),
      .scan_in        (16'h0000),
      .scan_out       (scan_out[slice])
    );
  end

  // The core reset comes from a register, which a two-state start leaves
  // low until the first clk edge. The design's assertions are off for the
  // first three edges of each clock, as in the slice bench.
  initial begin
    $assertoff;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge cfg_clk);
    join
    #0.01;
    $asserton;
  end

  // ==========================================================================
  // Models and verdict
  // ==========================================================================

  echo_model models [SLICES];
  longint    cycle  = 0;
  int        errors = 0;
  event      tick;

  function automatic void finish_run();
    int model_errors;
    model_errors = models[0].errors + models[1].errors;
    if (errors == 0 && model_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d bench and %0d model errors", test_name, errors, model_errors);
    $finish;
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20)
      finish_run();
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  longint  trace_from  = -1;
  initial void'($value$plusargs("trace_from=%d", trace_from));

  bit      rst_request  = 1;
  bit      restart      = 0;
  bit      restart_on   = 0;
  bit      head_restart = 0;
  bit      phase_only   = 0;
  bit      rx_run       = 0;
  bit      rx_started   = 0;
  longint  rx_zero      = 0;
  record_t stream_data [SLICES][$];
  bit      stream_last [SLICES][$];
  longint  strobe_cycles[$];
  longint  records_accepted = 0;
  bit      head_casc_on     = 0;

  initial begin
    for (int slice = 0; slice < SLICES; slice++)
      scat_data[slice] = '0;
  end

  always @(posedge clk) begin
    longint next;

    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 40)
      $display("trace %0d: rst_n %b ready %b rx_valid %b casc_in %b casc_out %b %b", cycle, rst_n,
               scat_ready, rx_valid, head_casc_valid, casc_out_valid[0], casc_out_valid[1]);
    for (int slice = 0; slice < SLICES; slice++)
      models[slice].cycle(rst_n[slice], rx_valid[slice], rx_i[slice], rx_q[slice],
                          casc_in_valid[slice], casc_in_data[slice],
                          scat_valid[slice], scat_last[slice], scat_data[slice],
                          chirp_strobe[slice], scat_ready[slice],
                          casc_out_valid[slice], casc_out_data[slice]);
    if (models[0].errors + models[1].errors > 30)
      finish_run();

    for (int slice = 0; slice < SLICES; slice++)
      if (scat_valid[slice] && scat_ready[slice] === 1'b1 && stream_data[slice].size() > 0) begin
        records_accepted++;
        void'(stream_data[slice].pop_front());
        void'(stream_last[slice].pop_front());
      end

    cycle++;
    next = cycle;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL chain: watchdog at cycle %0d", cycle);
      $finish;
    end

    rst_n <= {!(rst_request || restart), !(rst_request || head_restart)};
    restart_valid <= restart_on;
    if (rst_request) begin
      rx_run = 0;
      rx_started = 0;
    end

    // streams
    for (int slice = 0; slice < SLICES; slice++) begin
      if (scat_valid[slice] && scat_ready[slice] !== 1'b1) begin
        scat_valid[slice] <= 1'b1;
      end else if (stream_data[slice].size() > 0) begin
        scat_valid[slice] <= 1'b1;
        scat_data[slice] <= stream_data[slice][0];
        scat_last[slice] <= stream_last[slice][0];
      end else begin
        scat_valid[slice] <= 1'b0;
        scat_data[slice] <= {$urandom, $urandom};
        scat_last[slice] <= 1'($urandom);
      end
    end

    // slice 0's samples and strobes, and the same four cycles later for slice 1
    delayed_valid <= {delayed_valid[INPUT_DELAY-2:0], head_rx_valid};
    delayed_i <= {delayed_i[INPUT_DELAY-2:0], head_rx_i};
    delayed_q <= {delayed_q[INPUT_DELAY-2:0], head_rx_q};
    delayed_strobe <= {delayed_strobe[INPUT_DELAY-2:0], head_strobe};

    while (strobe_cycles.size() > 0 && strobe_cycles[0] < next)
      void'(strobe_cycles.pop_front());
    head_strobe <= (strobe_cycles.size() > 0 && strobe_cycles[0] == next);

    if (!rx_started && rx_run) begin
      rx_started = 1;
      rx_zero = next;
    end
    if (rx_started && (next - rx_zero) % 2 == 0) begin
      head_rx_valid <= ((next - rx_zero) == 0) || ($urandom_range(0, 99) < 95);
      head_rx_i <= 16'($signed(16'($urandom)) >>> 1);
      head_rx_q <= 16'($signed(16'($urandom)) >>> 1);
    end else begin
      head_rx_valid <= rx_started && !phase_only ? 1'($urandom) : 1'b0;
      head_rx_i <= 16'($urandom);
      head_rx_q <= 16'($urandom);
    end

    // the head slice ignores its cascade input
    head_casc_valid <= head_casc_on && 1'($urandom);
    head_casc_data <= {8{$urandom}};

    -> tick;
  end

  // ==========================================================================
  // Register port, one slice at a time
  // ==========================================================================

  task automatic csr_write(int slice, logic [9:0] address, logic [31:0] data);
    longint start;
    int     waited;
    @(posedge cfg_clk);
    #1;
    csr_req[slice] = 1'b1;
    csr_we = 1'b1;
    csr_addr = address;
    csr_wdata = data;
    start = cycle;
    models[slice].register_write_begin(address, data);
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (csr_ack !== '0 && csr_ack[slice] !== 1'b1)
        bench_error("acknowledge from the wrong slice");
    end while (csr_ack[slice] !== 1'b1 && waited < 40);
    if (waited >= 40)
      bench_error($sformatf("slice %0d: no acknowledge for the write to %h", slice, address));
    #1;
    csr_req[slice] = 1'b0;
    models[slice].register_write(address, data, start, cycle, 0);
  endtask

  task automatic csr_check(int slice, logic [9:0] address);
    longint      start;
    longint      ack_cycle;
    int          waited;
    logic [31:0] data;
    string       message;
    @(posedge cfg_clk);
    #1;
    csr_req[slice] = 1'b1;
    csr_we = 1'b0;
    csr_addr = address;
    start = cycle;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (csr_ack[slice] !== 1'b1 && waited < 40);
    data = csr_rdata[slice];
    ack_cycle = cycle;
    #1;
    csr_req[slice] = 1'b0;
    @(posedge cfg_clk);
    message = models[slice].register_read(address, data, start, ack_cycle);
    if (message != "")
      bench_error($sformatf("slice %0d: %s", slice, message));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_cycles(longint count);
    repeat (count) @(tick);
  endtask

  task automatic send_table(int slice, int size);
    repeat (size) begin
      stream_data[slice].push_back(make_record($urandom_range(0, 1023), $urandom_range(0, 7),
                                               $urandom_range(0, 63), $urandom_range(0, 3),
                                               24'($urandom), 16'($urandom)));
      stream_last[slice].push_back(0);
    end
    stream_last[slice][stream_last[slice].size() - 1] = 1;
  endtask

  // Core reset of slice 1 alone while both slices render, with its rx_valid
  // high in every cycle from then on. The reset ends in a cycle of the given
  // parity from the sample phase, and the slice must take up the phase of
  // its upstream beats.
  task automatic restart_slice(int parity);
    restart_on = 1;
    restart = 1;
    wait_cycles(30);
    while ((cycle + 1 - rx_zero) % 2 != parity)
      wait_cycles(1);
    restart = 0;
    wait_cycles(262 + models[1].crossing_margin + 16);
    if (models[1].in_reset)
      bench_error("slice 1 did not leave reset");
    else if (!models[1].started || (models[1].rx0 - rx_zero) % 2 != 0)
      bench_error($sformatf("slice 1, reset ending on parity %0d, did not take up the upstream phase",
                            parity));
    csr_write(1, ADDR_CTRL, 32'h1);
  endtask

  // Core reset of the head alone while both slices render, its rx_valid
  // high on the sample phase only. The reset ends in a cycle of the given
  // parity, and with CTRL.HEAD kept the head's beats must carry slice 1's
  // taps to the tail again without a CTRL write.
  task automatic restart_head(int parity);
    longint beats;
    head_restart = 1;
    wait_cycles(30);
    while ((cycle + 1 - rx_zero) % 2 != parity)
      wait_cycles(1);
    head_restart = 0;
    wait_cycles(262 + models[0].crossing_margin + 16);
    if (models[0].in_reset) begin
      bench_error("slice 0 did not leave reset");
      return;
    end
    if (!models[0].started || (models[0].rx0 - rx_zero) % 2 != 0)
      bench_error($sformatf("slice 0, reset ending on parity %0d, did not start on the sample phase", parity));
    beats = 0;
    repeat (400) begin
      @(tick);
      if (casc_out_valid[1] === 1'b1 && casc_out_data[1] !== '0)
        beats++;
    end
    if (beats == 0)
      bench_error($sformatf("slice 1's taps did not reach the tail after the head's reset ending on parity %0d",
                            parity));
    csr_check(0, ADDR_CTRL);
  endtask

  task automatic test_head_reset();
    phase_only = 1;
    for (int chirp = 0; chirp < 3; chirp++) begin
      if (chirp > 0)
        restart_head(chirp - 1);
      send_table(0, $urandom_range(1, 256));
      send_table(1, $urandom_range(1, 256));
      wait_cycles(SORT_BOUND + 300);
      strobe_cycles.push_back(cycle + 2);
      wait_cycles(400);
    end
    csr_write(0, ADDR_CTRL, 32'h3);
    wait_cycles(400);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int slice = 0; slice < SLICES; slice++)
      models[slice] = new(int'(echo_pkg::LANES), $sformatf("slice %0d", slice));
    #1;
    void'($urandom(seed));
    for (int slice = 0; slice < SLICES; slice++)
      models[slice].set_periods(clk_period_ns, cfg_period_ns);
    @(tick);

    // both resets, then each slice's role
    wait_cycles(models[0].power_up_cycles());
    rst_request = 0;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      models[slice].configuration_reset();
    wait_cycles(260 + models[0].crossing_margin + 16);
    if (models[0].in_reset || models[1].in_reset)
      bench_error("a slice did not leave reset");
    csr_write(0, ADDR_CTRL, 32'h3);
    csr_write(1, ADDR_CTRL, 32'h1);
    wait_cycles(20);
    head_casc_on = 1;
    rx_run = 1;

    // A new table for each slice every chirp. Slice 1 is restarted alone
    // before the second and third, or the head in the head_reset run.
    if (test_name == "head_reset") begin
      test_head_reset();
    end else if (test_name == "chain") begin
      for (int chirp = 0; chirp < chirps; chirp++) begin
        if (chirp == 1 || chirp == 2)
          restart_slice(chirp - 1);
        send_table(0, $urandom_range(1, 256));
        send_table(1, $urandom_range(1, 256));
        wait_cycles(SORT_BOUND + 300);
        strobe_cycles.push_back(cycle + 2);
        wait_cycles(400);
      end
    end else begin
      bench_error($sformatf("unknown test %s", test_name));
    end

    for (int slice = 0; slice < SLICES; slice++)
      for (int counter = 0; counter < COUNTERS; counter++)
        csr_check(slice, ADDR_COUNTER_BASE + 10'(counter));
    wait_cycles(40);
    $display("%s: %0d cycles, %0d records, %0d and %0d values limited", test_name, cycle, records_accepted,
             models[0].saturated_values, models[1].saturated_values);
    finish_run();
  end

endmodule
