// ============================================================================
// echo_slice_tb.sv
// Self-checking testbench of the echo slice
// ============================================================================

`timescale 1ns/1ps

module echo_slice_tb;

  import echo_model_pkg::*;

  // ==========================================================================
  // Clocks, run selection and watchdog
  // ==========================================================================

  real    clk_period_ns = 0.941;
  real    cfg_period_ns = 10.0;
  string  test_name     = "workload";
  int     seed          = 1;
  longint cycle_limit   = 400000;
  bit     phase_only    = 0;

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    phase_only = $test$plusargs("phase_only");
  end

  // Half periods are split on the picosecond grid so that the period is exact.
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

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n         = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         rx_valid      = 1'b0;
  logic [15:0]  rx_i          = '0;
  logic [15:0]  rx_q          = '0;
  logic         casc_in_valid = 1'b0;
  logic [255:0] casc_in_data  = '0;
  logic         casc_out_valid;
  logic [255:0] casc_out_data;
  logic         scat_valid    = 1'b0;
  logic         scat_last     = 1'b0;
  logic [63:0]  scat_data     = '0;
  logic         scat_ready;
  logic         chirp_strobe  = 1'b0;
  logic         csr_req       = 1'b0;
  logic         csr_we        = 1'b0;
  logic [9:0]   csr_addr      = '0;
  logic [31:0]  csr_wdata     = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  echo_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .rx_valid       (rx_valid),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .casc_in_valid  (casc_in_valid),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_data  (casc_out_data),
    .scat_valid     (scat_valid),
    .scat_last      (scat_last),
    .scat_data      (scat_data),
    .scat_ready     (scat_ready),
    .chirp_strobe   (chirp_strobe),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // A random start can leave a reset synchronizer out of reset until the first
  // edges of its clock, where the pin reset has not yet acted. The design's
  // assertions are off for the first three edges of each clock.
  initial begin
    $assertoff(0, dut);
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge cfg_clk);
    join
    #0.01;
    $asserton(0, dut);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  echo_model model;
  longint    cycle     = 0;
  longint    cfg_cycle = 0;
  int        errors    = 0;
  event      tick;

  function automatic void finish_run();
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d bench and %0d model errors", test_name, errors, model.errors);
    end
    $finish;
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors + model.errors > 20)
      finish_run();
  endfunction

  initial begin
    #5_000_000;
    $display("BENCH FAIL %s: watchdog, simulation time ran out", test_name);
    $finish;
  end

  // traces for debugging, off in every run
  bit     trace_csr    = 0;
  bit     trace_out    = 0;
  longint trace_from   = 0;
  longint trace_length = 200;
  initial begin
    trace_csr = $test$plusargs("trace_csr");
    trace_out = $value$plusargs("trace_from=%d", trace_from);
    void'($value$plusargs("trace_length=%d", trace_length));
  end

  // ==========================================================================
  // Stimulus settings, changed by the tests
  // ==========================================================================

  // core reset, applied by the cycle loop
  bit        rst_request     = 1;

  // sample source
  localparam int SAMPLES_ZERO     = 0;
  localparam int SAMPLES_RANDOM   = 1;
  localparam int SAMPLES_CONSTANT = 2;
  localparam int SAMPLES_IMPULSE  = 3;
  localparam int SAMPLES_EXTREME  = 4;

  bit        rx_run          = 0;
  bit        rx_through      = 0;
  bit        rx_noise        = 0;
  bit        rx_armed        = 0;
  bit        rx_started      = 0;
  longint    rx_zero         = 0;
  int        rx_kind         = SAMPLES_ZERO;
  int        rx_shift        = 0;
  int        rx_gaps         = 0;
  int        rx_const_i      = 0;
  int        rx_const_q      = 0;
  longint    rx_impulse_at   = -1;

  // cascade source
  localparam int CASCADE_OFF      = 0;
  localparam int CASCADE_RANDOM   = 1;
  localparam int CASCADE_CONSTANT = 2;
  localparam int CASCADE_SINGLE   = 3;
  localparam int CASCADE_ANY      = 4;

  int           casc_kind      = CASCADE_OFF;
  int           casc_percent   = 100;
  int           casc_shift     = 0;
  logic [255:0] casc_constant  = '0;
  longint       casc_single_at = -1;

  // scatterer stream
  record_t stream_data[$];
  bit      stream_last[$];
  int      stream_gap[$];
  int      stream_gap_left     = 0;
  longint  last_accept_cycle   = -1;
  longint  records_accepted    = 0;
  bit      stream_noise        = 1;

  longint  accept_cycles[$];
  bit      log_accepts         = 0;

  // chirp strobes, by cycle
  longint  strobe_cycles[$];

  // outputs of the last cycle, as the cycle loop saw them
  bit           seen_valid = 0;
  logic [255:0] seen_data  = '0;

  // probes: the cycle in which a CTRL write reached the core, the cycle in
  // which the core took the value of a SCENE_STATUS read, and the first
  // cycle of the last core reset
  longint  ctrl_write_core_cycle = -1;
  longint  status_core_cycle     = -1;
  longint  core_rst_cycle        = -1;
  bit      core_rst_seen         = 0;

  // figures measured at the ports
  longint  first_nonzero_cycle = -1;
  longint  first_valid_cycle   = -1;
  longint  watch_from          = -1;

  // coverage of TABLE_CMD.EMPTY against the end of a sort
  longint  race_end            = -1;
  bit      race_waiting        = 0;
  int      race_hits[2]        = '{0, 0};
  int      race_offsets[$];

  // ==========================================================================
  // Sample and cascade values
  // ==========================================================================

  function automatic logic [15:0] random_sample(int shift);
    logic [15:0] value;
    value = 16'($urandom);
    return 16'($signed(value) >>> shift);
  endfunction

  function automatic logic [15:0] extreme_sample();
    case ($urandom_range(0, 5))
      0:       return 16'h7FFF;
      1:       return 16'h8000;
      2:       return 16'h8001;
      3:       return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void sample_value(longint n, output bit valid, output logic [15:0] i,
                                       output logic [15:0] q);
    valid = 1;
    i = '0;
    q = '0;
    case (rx_kind)
      SAMPLES_RANDOM: begin
        i = random_sample(rx_shift);
        q = random_sample(rx_shift);
      end
      SAMPLES_CONSTANT: begin
        i = 16'(rx_const_i);
        q = 16'(rx_const_q);
      end
      SAMPLES_IMPULSE: begin
        if (n == rx_impulse_at) begin
          i = 16'(rx_const_i);
          q = 16'(rx_const_q);
        end
      end
      SAMPLES_EXTREME: begin
        i = extreme_sample();
        q = extreme_sample();
      end
      default: ;
    endcase
    if (rx_gaps > 0 && $urandom_range(0, 99) < rx_gaps)
      valid = 0;
  endfunction

  function automatic logic [255:0] random_bus(int shift);
    logic [255:0] bus;
    for (int value = 0; value < 16; value++)
      bus[16 * value +: 16] = random_sample(shift);
    return bus;
  endfunction

  // ==========================================================================
  // Cycle loop: check the cycle that ends, then drive the next one
  // ==========================================================================

  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    longint next;
    bit     valid;
    logic [15:0] value_i;
    logic [15:0] value_q;

    clk_rise_time = $realtime;
    model.cycle(rst_n, rx_valid, rx_i, rx_q, casc_in_valid, casc_in_data,
                scat_valid, scat_last, scat_data, chirp_strobe,
                scat_ready, casc_out_valid, casc_out_data);
    if (model.errors > 30)
      finish_run();

    seen_valid = (casc_out_valid === 1'b1);
    seen_data = casc_out_data;
    if (trace_out && cycle >= trace_from && cycle < trace_from + trace_length)
      $display("out %0d: rx %b %h %h casc_in %b strobe %b | valid %b data %h | active %0d",
               cycle, rx_valid, rx_i, rx_q, casc_in_valid, chirp_strobe, casc_out_valid,
               casc_out_data, model.active.size());

    // figures
    if (watch_from >= 0 && cycle >= watch_from) begin
      if (first_valid_cycle < 0 && casc_out_valid === 1'b1)
        first_valid_cycle = cycle;
      if (first_nonzero_cycle < 0 && casc_out_valid === 1'b1 && casc_out_data !== '0)
        first_nonzero_cycle = cycle;
    end

    // The probe reads the design: the write reached the core in the cycle
    // in which the sorted set was finished. It names nets of the RTL, so
    // only the project's own builds compile it, not the netlist runs.
`ifdef DESIGN_PROBES
    if (race_end >= 0 && dut.empty_cmd === 1'b1) begin
      race_offsets.push_back(cycle - race_end);
      if (dut.queue_done === 1'b1)
        race_hits[race_waiting]++;
    end
`endif

    // The port refuses every record while the core reset acts (review
    // finding K1). The check names an RTL net, so only the project's own
    // builds compile it. Three edges let a random start settle.
`ifdef DESIGN_PROBES
    if (cycle >= 3 && dut.u_core_reset.core_rst === 1'b1 && scat_ready !== 1'b0)
      bench_error("scat_ready high while the core reset is active");
    if (dut.u_csr_port.write_command === 1'b1 && dut.u_csr_port.held_address == ADDR_CTRL)
      ctrl_write_core_cycle = cycle;
    if (dut.u_csr_port.command === 1'b1 && dut.u_csr_port.held_write === 1'b0
        && dut.u_csr_port.held_address == ADDR_SCENE_STATUS)
      status_core_cycle = cycle;
    if (dut.u_core_reset.core_rst === 1'b1 && !core_rst_seen)
      core_rst_cycle = cycle;
    core_rst_seen = (dut.u_core_reset.core_rst === 1'b1);
`endif

    // stream handshake of the cycle that ends
    if (scat_valid && scat_ready === 1'b1 && stream_data.size() > 0) begin
      records_accepted++;
      if (log_accepts)
        accept_cycles.push_back(cycle);
      if (stream_last[0])
        last_accept_cycle = cycle;
      void'(stream_data.pop_front());
      void'(stream_last.pop_front());
      void'(stream_gap.pop_front());
      stream_gap_left = (stream_gap.size() > 0) ? stream_gap[0] : 0;
    end

    cycle++;
    next = cycle;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end

    // core reset
    rst_n <= !rst_request;
    if (rst_request) begin
      rx_run = 0;
      rx_armed = 0;
      rx_started = 0;
    end

    // scatterer stream
    if (scat_valid && scat_ready !== 1'b1) begin
      scat_valid <= 1'b1;
    end else if (stream_data.size() > 0 && stream_gap_left == 0) begin
      scat_valid <= 1'b1;
      scat_data <= stream_data[0];
      scat_last <= stream_last[0];
    end else begin
      if (stream_gap_left > 0)
        stream_gap_left--;
      scat_valid <= 1'b0;
      scat_data <= stream_noise ? {$urandom, $urandom} : 64'h0;
      scat_last <= stream_noise ? 1'($urandom) : 1'b0;
    end

    // chirp strobe
    while (strobe_cycles.size() > 0 && strobe_cycles[0] < next)
      void'(strobe_cycles.pop_front());
    chirp_strobe <= (strobe_cycles.size() > 0 && strobe_cycles[0] == next);

    // sample input. With rx_through, rx_valid stays high through the end
    // of the initialization and the cadence starts where the model saw it.
    if (!rx_started && rx_run && rx_through && !model.in_reset && model.started) begin
      rx_started = 1;
      rx_zero = model.rx0;
    end
    // A slice that is not the head starts its cadence only after a cycle
    // with no upstream beat, so the cycle before sample 0 carries none.
    // With phase_only every sample falls in an even cycle, and rx_valid is
    // 0 in every odd one, as the head's rx_valid must be.
    if (!rx_started && rx_run && !rx_through) begin
      if (rx_armed && (!phase_only || next % 2 == 0)) begin
        rx_started = 1;
        rx_zero = next;
      end
      rx_armed = 1;
    end
    if (rx_started && (next - rx_zero) % 2 == 0) begin
      sample_value((next - rx_zero) / 2, valid, value_i, value_q);
      if ((next - rx_zero) == 0)
        valid = 1;
      rx_valid <= valid;
      rx_i <= value_i;
      rx_q <= value_q;
    end else if (!rx_started && rx_run && rx_through) begin
      rx_valid <= !phase_only || next % 2 == 0;
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end else if (rx_started || rx_noise) begin
      rx_valid <= (!phase_only || !rx_started && next % 2 == 0) && 1'($urandom);
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end else begin
      rx_valid <= 1'b0;
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end

    // cascade input, aligned so that a beat meets the sum of its sample
    valid = 0;
    if (casc_kind == CASCADE_ANY && !(rx_armed && !rx_started))
      valid = ($urandom_range(0, 99) < casc_percent);
    else if (rx_started && next >= rx_zero + 22 && (next - rx_zero) % 2 == 0)
      case (casc_kind)
        CASCADE_RANDOM, CASCADE_CONSTANT: valid = ($urandom_range(0, 99) < casc_percent);
        CASCADE_SINGLE:                   valid = (next == casc_single_at);
        default:                          valid = 0;
      endcase
    casc_in_valid <= valid;
    if (casc_kind == CASCADE_CONSTANT || casc_kind == CASCADE_SINGLE)
      casc_in_data <= valid ? casc_constant : random_bus(0);
    else
      casc_in_data <= random_bus(valid ? casc_shift : 0);

    -> tick;
  end

  // ==========================================================================
  // Register port: master and protocol checker
  // ==========================================================================

  bit     cfg_abandon     = 0;
  longint cfg_reset_cycle = -100;
  int     csr_hold_after  = 0;
  bit     csr_hold_reset  = 0;
  int     csr_hold_cycles = 20;
  bit     port_pending    = 0;
  bit     port_armed      = 1;
  bit     last_ack        = 0;

  // the last access that was acknowledged, and who the model said answers
  longint access_start    = -1;
  longint access_ack      = -1;
  int     access_side     = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (trace_csr)
      $display("csr %0d (clk %0d): rst_n %b req %b we %b addr %h wdata %h ack %b rdata %h",
               cfg_cycle, cycle, cfg_rst_n, csr_req, csr_we, csr_addr, csr_wdata, csr_ack, csr_rdata);
    // A request held high through a reset stays unarmed until it falls.
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_cycle = cfg_cycle;
      port_pending = 0;
    end
    if (cfg_cycle > 6) begin
      if (csr_ack !== 1'b1 && csr_rdata !== '0)
        bench_error($sformatf("csr_rdata %h with no acknowledge", csr_rdata));
      if (csr_ack === 1'b1 && last_ack)
        bench_error("csr_ack high for two cycles");
      if (csr_ack === 1'b1 && !port_pending && cfg_cycle > cfg_reset_cycle + 3)
        bench_error("csr_ack with no access in progress");
      if (csr_ack === 1'b1 && cfg_rst_n !== 1'b1 && cfg_cycle > cfg_reset_cycle + 3)
        bench_error("csr_ack during the configuration reset");
      if (csr_ack === 1'b1 && csr_we && csr_rdata !== '0)
        bench_error("csr_rdata not zero on a write acknowledge");
    end
    last_ack = (csr_ack === 1'b1);
    if (csr_ack === 1'b1) begin
      port_pending = 0;
      port_armed = 0;
    end
    if (csr_req !== 1'b1) begin
      port_armed = 1;
    end else if (port_armed && cfg_rst_n === 1'b1 && csr_ack !== 1'b1) begin
      port_pending = 1;
      port_armed = 0;
    end
  end

  // One access: raise the request, wait for the acknowledge, lower the
  // request. A configuration reset abandons the access.
  // immediate: the caller is already at a cfg_clk edge
  // unchecked: a read that the model does not judge
  task automatic csr_access(bit write, logic [9:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit acked,
                            input bit immediate = 0, input bit unchecked = 0);
    longint start;
    longint start_cfg;
    longint ack_cycle;
    int     waited;
    int     side;

    if (!immediate) begin
      @(posedge cfg_clk);
      #1;
    end
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    start = cycle;
    start_cfg = cfg_cycle;
    if (write)
      model.register_write_begin(address, data);
    acked = 0;
    read_data = '0;
    waited = 0;

    forever begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_abandon || cfg_rst_n !== 1'b1) begin
        // With csr_hold_reset the request stays as it is through the reset
        // and for csr_hold_cycles after it, and must get no acknowledge.
        if (csr_hold_reset) begin
          int edges;

          // The reset acts two or three cycles after it falls, so an
          // acknowledge until then still ends the access.
          edges = 0;
          while (csr_ack !== 1'b1 && edges < 3) begin
            @(posedge cfg_clk);
            edges++;
          end
          if (write)
            model.register_write(address, data, start, cycle, 1);
          if (csr_ack === 1'b1) begin
            acked = 1;
            #1;
            csr_req = 1'b0;
            return;
          end

          while (cfg_abandon || cfg_rst_n !== 1'b1) begin
            @(posedge cfg_clk);
            if (csr_ack === 1'b1)
              bench_error($sformatf("acknowledge for the request to %h during the reset", address));
          end
          repeat (csr_hold_cycles) begin
            @(posedge cfg_clk);
            if (csr_ack === 1'b1)
              bench_error($sformatf("acknowledge for the request to %h held over the configuration reset",
                                    address));
          end
          #1;
          csr_req = 1'b0;
          csr_we = 1'($urandom);
          csr_addr = 10'($urandom);
          csr_wdata = $urandom;
          return;
        end

        // An abandoned write lands as written or not at all, so the bus now
        // carries a write that would be seen if the core took it from here.
        #1;
        csr_req = 1'b0;
        csr_we = 1'b1;
        csr_addr = ADDR_CTRL;
        csr_wdata = 32'h0;
        if (write)
          model.register_write(address, data, start, cycle, 1);
        return;
      end
      if (csr_ack === 1'b1) begin
        acked = 1;
        read_data = csr_rdata;
        break;
      end
      if (waited > 40) begin
        bench_error($sformatf("no acknowledge for the access to %h", address));
        #1;
        csr_req = 1'b0;
        return;
      end
    end
    ack_cycle = cycle;

    // Holding the request over the acknowledge must not start a second access.
    repeat (csr_hold_after) @(posedge cfg_clk);
    #1;
    csr_req = 1'b0;
    csr_we = 1'($urandom);
    csr_addr = 10'($urandom);
    csr_wdata = $urandom;

    side = model.answer_side(start, ack_cycle);
    access_start = start;
    access_ack = ack_cycle;
    access_side = side;
    // The port's own reset ends two or three cycles after cfg_rst_n rises.
    if (start_cfg < cfg_reset_cycle + 4) begin
      if (waited > 16)
        bench_error($sformatf("register %h acknowledged after %0d cycles", address, waited - 1));
    end else if (address <= ADDR_STATUS || echo_model::is_unused(address)) begin
      if (waited != 2)
        bench_error($sformatf("register %h of the configuration side acknowledged after %0d cycles, expected 1",
                              address, waited - 1));
    end else if (side == 0 && (waited < 4 || waited > 13)) begin
      bench_error($sformatf("core register %h acknowledged after %0d cycles, expected 3 to 12",
                            address, waited - 1));
    end else if (waited > 16) begin
      bench_error($sformatf("register %h acknowledged after %0d cycles", address, waited - 1));
    end

    if (write) begin
      model.register_write(address, data, start, ack_cycle, 0);
    end else begin
      string message;
      @(posedge cfg_clk);
      message = unchecked ? "" : model.register_read(address, read_data, start, ack_cycle);
      if (message != "")
        bench_error(message);
    end
  endtask

  // ==========================================================================
  // Register agent
  // ==========================================================================

  // Every access runs in this one process, so that the simulator holds a
  // single copy of the access code however many steps ask for one.
  localparam int AGENT_WRITE     = 0;
  localparam int AGENT_READ      = 1;
  localparam int AGENT_SORTED    = 2;
  localparam int AGENT_REGISTERS = 3;
  localparam int AGENT_PROBE     = 4;

  int          agent_kind[$];
  logic [9:0]  agent_address[$];
  logic [31:0] agent_data[$];
  bit          agent_immediate[$];
  int          agent_issued    = 0;
  int          agent_completed = 0;
  logic [31:0] agent_result    = '0;
  bit          agent_acked     = 0;

  task automatic agent(int kind, logic [9:0] address, logic [31:0] data, bit immediate,
                       output logic [31:0] result, output bit acked);
    int ticket;
    agent_kind.push_back(kind);
    agent_address.push_back(address);
    agent_data.push_back(data);
    agent_immediate.push_back(immediate);
    agent_issued++;
    ticket = agent_issued;
    wait (agent_completed >= ticket);
    result = agent_result;
    acked = agent_acked;
  endtask

  task automatic csr_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    agent(AGENT_WRITE, address, data, 0, unused, acked);
  endtask

  task automatic csr_read(logic [9:0] address, output logic [31:0] data);
    bit acked;
    agent(AGENT_READ, address, '0, 0, data, acked);
  endtask

  task automatic csr_check(logic [9:0] address);
    logic [31:0] data;
    bit          acked;
    agent(AGENT_READ, address, '0, 0, data, acked);
  endtask

  // A read whose value the bench itself settles.
  task automatic csr_probe(logic [9:0] address, output logic [31:0] data);
    bit acked;
    agent(AGENT_PROBE, address, '0, 0, data, acked);
  endtask

  // An access raised in the cfg_clk cycle that starts now.
  task automatic csr_now(bit write, logic [9:0] address, logic [31:0] data,
                         output logic [31:0] result, output bit acked);
    agent(write ? AGENT_WRITE : AGENT_READ, address, data, 1, result, acked);
  endtask

  task automatic check_registers();
    logic [31:0] unused;
    bit          acked;
    agent(AGENT_REGISTERS, '0, '0, 0, unused, acked);
  endtask

  // Polls SCENE_STATUS until the sorter is done, then reads SORT_CYCLES.
  task automatic wait_sorted(output int sort_cycles);
    logic [31:0] result;
    bit          acked;
    agent(AGENT_SORTED, '0, '0, 0, result, acked);
    sort_cycles = int'(result);
  endtask

  task automatic agent_sorted(output logic [31:0] sort_cycles);
    logic [31:0] status;
    bit          acked;
    longint      limit;
    longint      complete;
    limit = cycle + 3 * SORT_BOUND;
    while (!model.sorter_idle() && cycle < limit) begin
      complete = model.jobs[0].complete_cycle;
      while (cycle < complete + 64)
        @(tick);
      csr_access(0, ADDR_SCENE_STATUS, '0, status, acked);
      if (!status[1] && status[0] && !model.sorter_idle() && model.jobs[0].complete_cycle == complete)
        model.settle_sort(cycle);
    end
    if (!model.sorter_idle())
      bench_error("the sorter did not finish");
    csr_access(0, ADDR_SORT_CYCLES, '0, sort_cycles, acked);
    sort_cycles[31:12] = '0;

    // T_sort = 5n + 523 for n records, by the specification's sort budget
    if (model.sorted_idle && sort_cycles != 5 * model.sorted_records + 523)
      bench_error($sformatf("SORT_CYCLES read %0d for %0d records, expected %0d", sort_cycles,
                            model.sorted_records, 5 * model.sorted_records + 523));
    if (sort_cycles > SORT_BOUND)
      bench_error($sformatf("SORT_CYCLES read %0d, over the bound of %0d", sort_cycles, SORT_BOUND));
    repeat (8)
      @(tick);
  endtask

  task automatic agent_registers();
    logic [31:0] unused;
    bit          acked;
    for (int address = 0; address <= ADDR_COUNTER_BASE + COUNTERS - 1; address++)
      if (address <= ADDR_SORT_CYCLES || address >= ADDR_COUNTER_BASE)
        csr_access(0, 10'(address), '0, unused, acked);
  endtask

  initial begin
    forever begin
      int          kind;
      logic [9:0]  address;
      logic [31:0] data;
      bit          immediate;
      logic [31:0] result;
      bit          acked;
      wait (agent_kind.size() > 0);
      kind = agent_kind.pop_front();
      address = agent_address.pop_front();
      data = agent_data.pop_front();
      immediate = agent_immediate.pop_front();
      result = '0;
      acked = 1;
      case (kind)
        AGENT_WRITE:     csr_access(1, address, data, result, acked, immediate);
        AGENT_READ:      csr_access(0, address, '0, result, acked, immediate);
        AGENT_SORTED:    agent_sorted(result);
        AGENT_PROBE:     csr_access(0, address, '0, result, acked, immediate, 1);
        default:         agent_registers();
      endcase
      agent_result = result;
      agent_acked = acked;
      agent_completed++;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(longint count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(tick);
  endtask

  task automatic wait_ready();
    longint limit;
    limit = cycle + 400;
    while (model.in_reset && cycle < limit)
      @(tick);
    if (model.in_reset)
      bench_error("the core did not leave reset");
  endtask

  // Resets of both domains together, as at power-up.
  task automatic power_up();
    rst_request = 1;
    cfg_rst_n = 1'b0;
    model.configuration_reset_start();
    wait_cycles(model.power_up_cycles());
    rst_request = 0;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    model.configuration_reset();
    wait_ready();
    wait_cycles(model.crossing_margin + 16);
  endtask

  // Core reset alone. The sample source keeps toggling while it acts.
  // settle: wait until the configuration side has seen the reset end
  task automatic core_reset(int length, bit settle = 1);
    rst_request = 1;
    rx_noise = 1;
    wait_cycles(length);
    rx_noise = 0;
    rst_request = 0;
    wait_ready();
    if (settle)
      wait_cycles(model.crossing_margin + 16);
  endtask

  task automatic configure(bit head, bit enable, logic [7:0] chan_en);
    csr_write(ADDR_CTRL, {30'b0, head, enable});
    csr_write(ADDR_CHAN_EN, {24'b0, chan_en});
  endtask

  task automatic start_samples(int kind, int shift);
    rx_kind = kind;
    rx_shift = shift;
    wait_cycles(3);
    rx_run = 1;
    wait_cycles(2);
  endtask

  task automatic send_table(record_t records[$], bit with_last, int gap_percent);
    foreach (records[index]) begin
      stream_data.push_back(records[index]);
      stream_last.push_back(with_last && index == records.size() - 1);
      stream_gap.push_back((gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
                           ? $urandom_range(1, 4) : 0);
    end
    if (stream_data.size() == records.size())
      stream_gap_left = stream_gap[0];
  endtask

  task automatic wait_stream_empty();
    longint limit;
    limit = cycle + 20000;
    while ((stream_data.size() > 0 || scat_valid) && cycle < limit)
      @(tick);
    if (stream_data.size() > 0)
      bench_error("the stream stalled");
  endtask

  // Strobe in a given cycle, which must lie ahead of the one being driven.
  task automatic strobe_at(longint target);
    if (target <= cycle)
      bench_error($sformatf("strobe asked for cycle %0d at cycle %0d", target, cycle));
    strobe_cycles.push_back(target);
  endtask

  task automatic strobe();
    strobe_at(cycle + 2);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic record_t random_record(int max_shift);
    return make_record($urandom_range(0, 1023), $urandom_range(0, 7), $urandom_range(0, 63),
                       $urandom_range(0, max_shift), 24'($urandom), 16'($urandom));
  endfunction

  function automatic void random_table(int size, int max_shift, output record_t records[$]);
    records = {};
    repeat (size)
      records.push_back(random_record(max_shift));
  endfunction

  // Gains fall with the lane number (63, 62, 63/2, 62/2, ...), so lane l
  // takes this record whatever the arrival order.
  function automatic record_t lane_record(int lane, int delay, int channel,
                                          logic [23:0] increment, logic [15:0] start_phase);
    return make_record(delay, channel, 63 - lane % 2, lane / 2, increment, start_phase);
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    record_t records[$];
    record_t first[$];
    record_t middle[$];
    record_t none[$];
    int      sort_cycles;
    int      measured;
    int      first_cycles;
    longint  complete;
    int      chirps;

    chirps = 5;
    void'($value$plusargs("chirps=%d", chirps));
    cycle_limit = 200000 + chirps * 4000;

    power_up();
    configure(0, 1, 8'hFF);

    // latency at delay 0: an impulse through a single tap
    records = {lane_record(0, 0, 3, 24'h000000, 16'h0000)};
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    casc_kind = CASCADE_CONSTANT;
    casc_constant = '0;
    start_samples(SAMPLES_ZERO, 0);
    strobe();
    wait_cycles(64);

    // cascade latency: one beat after a gap
    casc_kind = CASCADE_OFF;
    wait_cycles(12);
    casc_constant = {16{16'h0123}};
    casc_single_at = model.sample_cycle((cycle - rx_zero) / 2 + 20) + 22;
    casc_kind = CASCADE_SINGLE;
    watch_from = casc_single_at;
    first_valid_cycle = -1;
    wait_until(casc_single_at + 16);
    if (first_valid_cycle < 0)
      bench_error("the single cascade beat did not come out");
    else
      $display("FIGURE cascade_latency_cycles %0d", first_valid_cycle - casc_single_at);

    casc_constant = '0;
    casc_kind = CASCADE_CONSTANT;
    rx_const_i = 20000;
    rx_const_q = -12000;
    rx_impulse_at = (cycle - rx_zero) / 2 + 20;
    rx_kind = SAMPLES_IMPULSE;
    watch_from = model.sample_cycle(rx_impulse_at);
    first_nonzero_cycle = -1;
    wait_until(watch_from + 64);
    if (first_nonzero_cycle < 0)
      bench_error("the impulse did not come out");
    else
      $display("FIGURE sample_latency_cycles %0d", first_nonzero_cycle - watch_from);
    watch_from = -1;

    // full tables, every lane and channel busy
    rx_kind = SAMPLES_RANDOM;
    rx_shift = 1;
    casc_kind = CASCADE_RANDOM;
    casc_shift = 1;
    casc_percent = 100;

    random_table(256, 2, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    wait_sorted(measured);
    if (measured <= 0 || measured > SORT_BOUND)
      bench_error($sformatf("SORT_CYCLES read %0d for a full table", measured));
    strobe();

    // strobe one cycle early: the old set must stay
    random_table(256, 2, records);
    model.expect_sort_cycles(measured);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    strobe_at(complete + measured - 1);
    strobe_at(complete + measured - 1 + 40);
    wait_until(complete + measured + 80);
    csr_check(ADDR_SORT_CYCLES);

    // strobe exactly at T_sort from here on
    for (int chirp = 0; chirp < chirps; chirp++) begin
      random_table(256, 2, records);
      model.expect_sort_cycles(measured);
      send_table(records, 1, chirp % 2 ? 10 : 0);
      wait_stream_empty();
      complete = last_accept_cycle;
      strobe_at(complete + measured);
      wait_until(complete + measured + 40);
      if (chirp == 1)
        check_registers();
    end
    if (model.strobes_not_ready != 1)
      bench_error($sformatf("%0d strobes found no set, expected 1", model.strobes_not_ready));
    note_sort_time(measured, 256, "table of 256 records, sorter idle");
    wait_cycles(200);
    check_registers();

    // A full table that ends two cycles after the set of a smaller one
    // starts waiting finds the sorter idle, so it is timed like any other.
    first = {random_record(2)};
    random_table(100, 2, middle);
    random_table(256, 2, records);
    measure_sort("table of 1 record", first, 0, none, 0, first_cycles);
    measure_sort("table of 256 records ending 2 cycles after the set of a 1-record table waits",
                 first, first_cycles, records, 2, measured);
    confirm_sort(first, first_cycles, records, 2, measured);
    measure_sort("table of 100 records", middle, 0, none, 0, first_cycles);
    measure_sort("table of 256 records ending 2 cycles after the set of a 100-record table waits",
                 middle, first_cycles, records, 2, measured);
    confirm_sort(middle, first_cycles, records, 2, measured);

    if (sort_failed) begin
      bench_error("a sort time could not be measured, so no figure is given");
    end else begin
      $display("sort_cycles set by: %s", sort_worst_case);
      $display("FIGURE sort_cycles %0d", sort_worst);
    end
  endtask

  // ==========================================================================
  // Sort time at the ports
  // ==========================================================================

  // T_sort is the smallest delay after scat_last at which a strobe finds
  // the set waiting. Each trial repeats the scenario after a core reset with
  // the strobe at one delay, and a counter read tells whether it did.
  localparam int SORT_SEARCH_LIMIT = 4 * SORT_BOUND;
  localparam int SORT_TRIALS       = 24;

  int     sort_worst      = 0;
  string  sort_worst_case = "";
  bit     sort_failed     = 0;

  function automatic void note_sort_time(int cycles, int records, string name);
    $display("T_sort %0d cycles: %s", cycles, name);
    if (cycles > SORT_BOUND)
      bench_error($sformatf("T_sort of %0d cycles over the bound of %0d: %s", cycles, SORT_BOUND, name));
    if (cycles != 5 * records + 523)
      bench_error($sformatf("T_sort of %0d cycles for %0d records, expected %0d: %s", cycles, records,
                            5 * records + 523, name));
    if (cycles > sort_worst) begin
      sort_worst = cycles;
      sort_worst_case = name;
    end
  endfunction

  // With a second table, the first table's set waits from first_cycles on
  // and the second table ends gap cycles later. The last table then gets a
  // strobe delay cycles after its end. The slice is disabled and has no
  // samples, so the outputs do not depend on the set that the strobe takes.
  //
  // A strobe in the second table's stream would close it, so the first set
  // is left waiting. The strobe then always finds a set, and only a second
  // set that was already waiting has replaced the first in REPLACED_COUNT.
  task automatic sort_trial(record_t first[$], int first_cycles, record_t second[$], int gap,
                            int delay, output bit found);
    longint      complete;
    logic [31:0] value;

    core_reset(30);
    if (second.size() > 0)
      model.expect_sort_cycles(first_cycles);
    send_table(first, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    if (second.size() > 0) begin
      wait_until(complete + first_cycles + gap - second.size());
      send_table(second, 1, 0);
      wait_stream_empty();
      if (last_accept_cycle != complete + first_cycles + gap)
        bench_error($sformatf("the second table ended %0d cycles after the first set waits, expected %0d",
                              last_accept_cycle - complete - first_cycles, gap));
      complete = last_accept_cycle;
    end
    model.probe_strobe(complete + delay);
    strobe_at(complete + delay);
    wait_until(complete + delay + 24);
    if (second.size() > 0) begin
      csr_probe(ADDR_COUNTER_BASE + REPLACED, value);
      if (value > 1)
        bench_error($sformatf("REPLACED_COUNT read %0d with two sets", value));
      found = (value == 1);
    end else begin
      csr_read(ADDR_COUNTER_BASE + NOT_READY, value);
      if (value > 1)
        bench_error($sformatf("NOT_READY_COUNT read %0d after one strobe", value));
      model.settle_counter(NOT_READY, value);
      found = (value == 0);
    end
  endtask

  // Starts at the specification's 5n + 523 and its neighbour, then steps out
  // and halves the interval.
  task automatic measure_sort(string name, record_t first[$], int first_cycles, record_t second[$],
                              int gap, output int cycles);
    int records;
    int expected;
    int below;
    int above;
    int delay;
    int trials;
    bit found;

    cycles = -1;
    if (second.size() > 0 && first_cycles < 0) begin
      sort_failed = 1;
      return;
    end
    records = (second.size() > 0) ? second.size() : first.size();
    expected = 5 * records + 523;
    below = -1;
    above = -1;
    delay = expected;
    trials = 0;
    while (trials < SORT_TRIALS) begin
      sort_trial(first, first_cycles, second, gap, delay, found);
      trials++;
      if (found)
        $display("  strobe %0d cycles after the table: set waiting", delay);
      else
        $display("  strobe %0d cycles after the table: no set", delay);
      if (found)
        above = delay;
      else
        below = delay;
      if (above >= 0 && below >= 0 && above <= below) begin
        bench_error($sformatf("%s: a strobe at %0d found the set and one at %0d did not", name, above,
                              below));
        break;
      end
      if (above >= 0 && below == above - 1) begin
        cycles = above;
        break;
      end
      if (above >= 0 && below >= 0)
        delay = (above + below) / 2;
      else if (above >= 0)
        delay = (above == expected) ? above - 1 : above - 256;
      else
        delay = (below == expected) ? below + 1 : below + 256;
      if (delay < 32 || delay > SORT_SEARCH_LIMIT) begin
        bench_error($sformatf("%s: no T_sort between 32 and %0d cycles", name, SORT_SEARCH_LIMIT));
        break;
      end
    end
    if (cycles < 0) begin
      if (trials >= SORT_TRIALS)
        bench_error($sformatf("%s: T_sort not found in %0d trials", name, trials));
      sort_failed = 1;
      return;
    end
    $display("%s: found by a strobe at %0d cycles, not at %0d (%0d trials)", name, above, below,
             trials);
    note_sort_time(cycles, records, name);
  endtask

  // The measured case once more, checked cycle by cycle against the model
  // with the second set rendering, and SORT_CYCLES read after it.
  task automatic confirm_sort(record_t first[$], int first_cycles, record_t second[$], int gap,
                              int cycles);
    longint complete;

    if (first_cycles < 0 || cycles < 0)
      return;
    core_reset(30);
    configure(0, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);
    model.expect_sort_cycles(first_cycles);
    send_table(first, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    wait_until(complete + first_cycles + gap - second.size());
    model.expect_sort_cycles(cycles);
    send_table(second, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    strobe_at(complete + cycles);
    wait_until(complete + cycles + 200);
    csr_check(ADDR_SORT_CYCLES);
    check_registers();
  endtask

  // ==========================================================================
  // Test: delays, lanes, slots and the arithmetic corners
  // ==========================================================================

  task automatic test_taps();
    record_t records[$];
    int      sort_cycles;
    int      delays[9];
    logic [23:0] increments[6];

    cycle_limit = 60000;
    delays = '{0, 1, 2, 3, 4, 5, 6, 7, 1023};
    increments = '{24'h000000, 24'h004000, 24'hFFC000, 24'h123457, 24'h800001, 24'h3FFFFF};

    power_up();
    configure(1, 1, 8'hFF);
    rx_gaps = 5;
    start_samples(SAMPLES_EXTREME, 0);
    wait_cycles(2200);

    // each lane takes each delay once over nine chirps
    for (int round = 0; round < 9; round++) begin
      records = {};
      for (int lane = 0; lane < model.lanes; lane++)
        records.push_back(lane_record(lane, delays[(round + lane) % 9], (lane + round) % 8,
                                      increments[(lane + round) % 6],
                                      16'((lane + round) * 16'h2A00)));
      records.shuffle();
      send_table(records, 1, 20);
      wait_stream_empty();
      wait_sorted(sort_cycles);
      strobe();
      wait_cycles(160);
    end

    // every quadrant, full scale and negative full scale
    rx_kind = SAMPLES_EXTREME;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      records = {};
      for (int lane = 0; lane < model.lanes; lane++)
        records.push_back(lane_record(lane, lane, lane, 24'h001000 * (lane + 1),
                                      16'(quadrant * 16'h4000 + lane * 16'h0700)));
      send_table(records, 1, 0);
      wait_stream_empty();
      wait_sorted(sort_cycles);
      strobe();
      wait_cycles(300);
    end

    // 45 degrees at I = Q = 30,000: Q' is 42,408, past 16 bits
    rx_kind = SAMPLES_CONSTANT;
    rx_const_i = 30000;
    rx_const_q = 30000;
    records = {make_record(0, 0, 32, 0, 24'h0, 16'h2000),
               make_record(0, 1, 63, 0, 24'h0, 16'h2000),
               make_record(0, 2, 32, 0, 24'h0, 16'hA000),
               make_record(0, 3, 63, 0, 24'h0, 16'hA000),
               make_record(5, 4, 32, 1, 24'h0, 16'h6000),
               make_record(9, 5, 63, 0, 24'h0, 16'hE000)};
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(80);
    check_forty_five();

    // several lanes on one channel: the sum needs 19 bits before the limit
    rx_kind = SAMPLES_EXTREME;
    records = {};
    for (int lane = 0; lane < model.lanes; lane++)
      records.push_back(lane_record(lane, 2 * lane, lane < 4 ? 6 : 1, 24'h000000,
                                    16'(lane * 16'h0400)));
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(400);
    check_registers();
  endtask

  // The hand-worked values of the 45 degree case, checked at the port as well.
  task automatic check_forty_five();
    logic [15:0] channel_i;
    logic [15:0] channel_q;
    wait_until_valid();
    channel_i = seen_data[15:0];
    channel_q = seen_data[31:16];
    if ($signed(channel_i) != -66 || $signed(channel_q) != 21204)
      bench_error($sformatf("45 degrees at gain 1/2 gave %0d, %0d, expected -66, 21204",
                            $signed(channel_i), $signed(channel_q)));
    channel_i = seen_data[47:32];
    channel_q = seen_data[63:48];
    if ($signed(channel_i) != -130 || $signed(channel_q) != 32767)
      bench_error($sformatf("45 degrees at gain 63/64 gave %0d, %0d, expected -130, 32767",
                            $signed(channel_i), $signed(channel_q)));
    channel_i = seen_data[79:64];
    channel_q = seen_data[95:80];
    if ($signed(channel_i) != 66 || $signed(channel_q) != -21204)
      bench_error($sformatf("225 degrees at gain 1/2 gave %0d, %0d, expected 66, -21204",
                            $signed(channel_i), $signed(channel_q)));
  endtask

  task automatic wait_until_valid();
    longint limit;
    limit = cycle + 8;
    @(tick);
    while (!seen_valid && cycle < limit)
      @(tick);
  endtask

  // ==========================================================================
  // Test: table sizes, closing rules and requests that meet
  // ==========================================================================

  localparam logic [9:0] ADDR_OVERFLOW = ADDR_COUNTER_BASE + 10'(OVERFLOW);

  // A write raised empty_edge cfg_clk edges after the reference edge of
  // the EMPTY sweep reaches the core a few cycles after the next edge.
  localparam int EMPTY_SHIFTS = 16;
  int            empty_edge   = 51;

  task automatic test_tables();
    bit          acked;
    record_t     records[$];
    record_t     rest[$];
    int          sort_cycles;
    longint      complete;
    logic [31:0] value;
    int          sizes[3];
    int          measured;

    cycle_limit = 220000;
    sizes = '{256, 257, 300};
    power_up();
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);

    // one record
    records = {random_record(2)};
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(100);
    check_registers();

    // no records, by command
    csr_write(ADDR_TABLE_CMD, 32'h1);
    wait_cycles(20);
    csr_check(ADDR_SCENE_STATUS);
    strobe();
    wait_cycles(100);

    // 256, 257 and 300 records
    foreach (sizes[index]) begin
      random_table(sizes[index], 3, records);
      send_table(records, 1, 5);
      wait_stream_empty();
      wait_sorted(sort_cycles);
      csr_check(ADDR_SCENE_STATUS);
      csr_check(ADDR_OVERFLOW);
      strobe();
      wait_cycles(60);
    end

    // scat_last missing: the strobe closes the table, the rest is discarded
    random_table(20, 1, records);
    send_table(records, 0, 0);
    wait_stream_empty();
    strobe();
    csr_check(ADDR_COUNTER_BASE + INCOMPLETE);

    // a strobe while the rest is discarded finds no table open
    random_table(12, 0, rest);
    send_table(rest, 1, 10);
    wait_until_accepting(6);
    strobe_at(cycle + 1);
    wait_stream_empty();
    csr_check(ADDR_COUNTER_BASE + INCOMPLETE);

    // no set may come of the rest, so a strobe after any sort finds nothing
    wait_cycles(SORT_BOUND + 100);
    strobe();
    random_table(3, 2, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(100);

    // a strobe with a table open, the rest arriving while it is handled
    random_table(40, 1, records);
    send_table(records, 1, 0);
    wait_until(cycle + 20);
    strobe_at(cycle + 1);
    wait_stream_empty();
    wait_cycles(SORT_BOUND + 100);
    strobe();
    random_table(2, 0, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(60);
    csr_check(ADDR_COUNTER_BASE + INCOMPLETE);

    // record and strobe in one cycle, then scat_last and strobe in one cycle
    random_table(6, 1, records);
    send_table(records, 1, 0);
    wait_until_accepting(4);
    strobe_at(cycle + 1);
    wait_stream_empty();
    random_table(4, 1, records);
    send_table(records, 1, 0);
    wait_until_accepting(2);
    strobe_at(cycle + 1);
    wait_stream_empty();
    wait_cycles(60);
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(60);

    // a strobe while the sorter runs: the old set stays. The same table is
    // sent twice, so that its T_sort is known the second time.
    random_table(64, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(measured);
    strobe();
    wait_cycles(60);
    model.expect_sort_cycles(measured);
    send_table(records, 1, 0);
    wait_stream_empty();
    strobe_at(cycle + 1);
    wait_cycles(40);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(60);

    // two finished sets before one strobe: the newer one waits
    random_table(8, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    random_table(5, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    strobe();
    wait_cycles(60);

    // TABLE_CMD.EMPTY while the sorter runs: the sorted set replaces it
    random_table(30, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(measured);
    strobe();
    wait_cycles(60);
    if (measured < 200)
      bench_error($sformatf("T_sort of %0d cycles leaves no time for a write during the sort", measured));
    model.expect_sort_cycles(measured);
    send_table(records, 1, 0);
    wait_stream_empty();
    csr_write(ADDR_TABLE_CMD, 32'h1);
    wait_sorted(sort_cycles);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    strobe();
    wait_cycles(60);

    // TABLE_CMD.EMPTY in the cycle in which a sort finishes, and a strobe at
    // T_sort, which must take the sorted set. The core cycle of a write is
    // not seen at the ports. The write is therefore raised a fixed number of
    // cfg_clk edges after a reference edge, and the table is sent one clk
    // cycle later in each round, so that the write moves across the end of
    // the sort one cycle at a time. Each round runs with and without a set
    // waiting before, and the probe in the cycle loop counts the writes that
    // met the end of the sort exactly.
    records = {};
    for (int lane = 0; lane < 4; lane++)
      records.push_back(lane_record(lane, 3 * lane + 1, lane + 2, 24'h013579 * (lane + 1),
                                    16'(lane * 16'h3100)));
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(measured);

    // The edge count follows the sort time and the clock ratio, so that the
    // first round's write lands about 8 cycles after the end of the sort and
    // the rounds step it back across that cycle.
    empty_edge = int'($floor((measured + 10) * clk_period_ns / cfg_period_ns + 0.5)) - 1;
    for (int round = 0; round < 2 * EMPTY_SHIFTS; round++) begin
      longint reference;
      strobe();
      wait_cycles(40);
      race_waiting = round % 2;
      if (race_waiting) begin
        csr_write(ADDR_TABLE_CMD, 32'h1);
        wait_cycles(20);
      end
      reference_edge();
      reference = cfg_cycle;
      wait_cycles(round / 2);
      model.expect_sort_cycles(measured);
      send_table(records, 1, 0);
      wait_stream_empty();
      race_end = last_accept_cycle + measured;
      strobe_at(race_end);
      while (cfg_cycle < reference + empty_edge) begin
        @(posedge cfg_clk);
        #1;
      end
      csr_now(1, ADDR_TABLE_CMD, 32'h1, value, acked);
      wait_until(race_end + 8);
      csr_read(ADDR_SCENE_STATUS, value);
      model.settle_empty(value[0]);
      csr_check(ADDR_COUNTER_BASE + REPLACED);
      csr_check(ADDR_SORT_CYCLES);
      wait_cycles(60);
      csr_check(ADDR_SCENE_STATUS);
      race_end = -1;
    end
    begin
      string offsets;
      offsets = "";
      foreach (race_offsets[index])
        offsets = {offsets, $sformatf(" %0d", race_offsets[index])};
      $display("EMPTY against the end of a sort: %0d writes, %0d in the cycle in which the set was finished",
               race_offsets.size(), race_hits[0] + race_hits[1]);
      $display("  %0d of them with no set waiting before and %0d with one", race_hits[0], race_hits[1]);
      $display("  core cycle of each write, from the end of the sort:%s", offsets);
    end
`ifdef DESIGN_PROBES
    if (race_hits[0] == 0 || race_hits[1] == 0)
      bench_error("TABLE_CMD.EMPTY did not reach the core in the cycle in which a sort finished, both with and without a set waiting");
`else
    $display("  the probe is not compiled in this build, so the hit of that cycle is not confirmed here");
`endif
    strobe();
    wait_cycles(60);

    // three tables back to back: both buffers fill and scat_ready falls
    // The first record of the third table finds both buffers taken and
    // waits in the port until the first table leaves the sorter. It is made
    // the strongest, so that the set rendered after the strobe shows whether
    // it was kept.
    for (int number = 0; number < 3; number++) begin
      random_table(10 + number, 1, records);
      if (number == 2)
        records[0] = make_record(517, 4, 63, 0, 24'h02A000, 16'h3C00);
      send_table(records, 1, 0);
    end
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    strobe();
    wait_cycles(60);

    // one-record tables back to back, with and without gaps
    for (int number = 0; number < 4; number++) begin
      random_table(1, 1, records);
      send_table(records, 1, number < 2 ? 0 : 100);
    end
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(60);

    // disabled channels are dropped at selection
    csr_write(ADDR_CHAN_EN, 32'h0000_005A);
    random_table(40, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_check(ADDR_COUNTER_BASE + DROP);
    strobe();
    wait_cycles(60);
    csr_write(ADDR_CHAN_EN, 32'h0000_00FF);

    // equal gains at the cut: range order decides, many records in one bin
    records = {};
    for (int index = 0; index < 12; index++)
      records.push_back(make_record(index < 8 ? 100 + (index % 4) : 40 - index, index % 8,
                                    32 >> (index % 2), index % 2, 24'h000400 * index,
                                    16'(index * 16'h1111)));
    records.shuffle();
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(200);

    // the smallest gains at the cut: shift 15 is weaker than shift 14
    rx_kind = SAMPLES_CONSTANT;
    rx_const_i = 32767;
    rx_const_q = 32767;
    records = {make_record(0, 0, 63, 15, 24'h0, 16'h2000)};
    for (int lane = 0; lane < model.lanes; lane++)
      records.push_back(make_record(4 + lane, lane % 8, 63, 14, 24'h0, 16'h2000));
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(100);
    rx_kind = SAMPLES_RANDOM;

    // two full tables back to back: the second waits for the sorter
    random_table(256, 2, records);
    model.expect_sort_cycles(5 * 256 + 523);
    send_table(records, 1, 0);
    random_table(256, 2, rest);
    send_table(rest, 1, 0);
    wait_until_accepting(200);
    complete = last_accept_cycle;
    wait_until(complete + 5 * 256 + 523 + 8);
    strobe();
    wait_cycles(100);
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(100);

    // a table that ends one cycle before the sort of a full table is over
    // is not timed, so SORT_CYCLES keeps the full table's T_sort
    random_table(256, 2, records);
    model.expect_sort_cycles(5 * 256 + 523);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    wait_until(complete + 5 * 256 + 523 - 2);
    random_table(1, 2, rest);
    send_table(rest, 1, 0);
    wait_stream_empty();
    if (last_accept_cycle != complete + 5 * 256 + 523 - 1)
      bench_error($sformatf("the late table ended %0d cycles after the full one, expected %0d",
                            last_accept_cycle - complete, 5 * 256 + 523 - 1));
    wait_sorted(sort_cycles);
    if (sort_cycles != 5 * 256 + 523)
      bench_error($sformatf("SORT_CYCLES read %0d after a table that ended a cycle before the set waits, expected %0d",
                            sort_cycles, 5 * 256 + 523));
    strobe();
    wait_cycles(100);

    // a table that ends in the first cycle in which the full table's set
    // waits is timed
    random_table(256, 2, records);
    model.expect_sort_cycles(5 * 256 + 523);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    wait_until(complete + 5 * 256 + 523 - 1);
    random_table(1, 2, rest);
    send_table(rest, 1, 0);
    wait_stream_empty();
    if (last_accept_cycle != complete + 5 * 256 + 523)
      bench_error($sformatf("the late table ended %0d cycles after the full one, expected %0d",
                            last_accept_cycle - complete, 5 * 256 + 523));
    wait_sorted(sort_cycles);
    if (sort_cycles != 5 * 1 + 523)
      bench_error($sformatf("SORT_CYCLES read %0d after a table that ended as the set first waits, expected %0d",
                            sort_cycles, 5 * 1 + 523));
    strobe();
    wait_cycles(100);

    sort_end_cases();
    $display("tables ending as a set first waits: %0d", model.tables_at_sort_end);
    if (model.tables_at_sort_end == 0)
      bench_error("no table ended in the cycle in which a strobe first finds the set waiting");

    check_registers();
    for (int counter = 0; counter < COUNTERS; counter++)
      csr_write(ADDR_COUNTER_BASE + 10'(counter), $urandom);
    check_registers();
  endtask

  // Returns 1 ns after a cfg_clk edge from which the port's start edge of a
  // write raised empty_edge edges later lies a fixed number of clk edges
  // ahead. The count depends on where the edge falls in its clk period, so
  // edges are skipped until it has its usual value.
  function automatic int edges_ahead(real phase);
    real span;
    span = (empty_edge + 1) * cfg_period_ns;
    return int'($floor((phase + span) / clk_period_ns)) - int'($floor((phase + 1.0) / clk_period_ns));
  endfunction

  task automatic reference_edge();
    realtime phase;
    do begin
      @(posedge cfg_clk);
      phase = $realtime - clk_rise_time;
    end while (edges_ahead(phase) != edges_ahead(clk_period_ns / 2.0));
    #1;
  endtask

  // Waits until the stream has that many records left, one of them on the bus.
  task automatic wait_until_accepting(int left);
    longint limit;
    limit = cycle + 1000;
    while (stream_data.size() > left && cycle < limit)
      @(tick);
  endtask

  // ==========================================================================
  // Test: end of a sort
  // ==========================================================================

  // A 10-record table, then a 3-record table whose scat_last comes offset
  // cycles after the first cycle in which the first set waits. No strobe
  // comes between them.
  task automatic sort_end_timing(int offset);
    record_t first[$];
    record_t second[$];
    record_t last[$];
    longint  set_waits;
    int      sort_cycles;
    int      expected;

    strobe();
    wait_cycles(60);
    random_table(10, 2, first);
    random_table(3, 2, second);
    last = {second.pop_back()};

    accept_cycles = {};
    log_accepts = 1;
    model.expect_sort_cycles(5 * 10 + 523);
    send_table(first, 1, 0);
    wait_stream_empty();
    log_accepts = 0;
    if (accept_cycles.size() != 10 || accept_cycles[9] - accept_cycles[0] != 9)
      bench_error("the 10-record table was not taken at one record a cycle");
    set_waits = last_accept_cycle + 5 * 10 + 523;

    wait_cycles($urandom_range(0, 400));
    send_table(second, 0, 0);
    wait_stream_empty();
    wait_until(set_waits + offset - 1);
    model.expect_sort_cycles(5 * 3 + 523);
    send_table(last, 1, 0);
    wait_stream_empty();
    if (last_accept_cycle != set_waits + offset)
      bench_error($sformatf("the 3-record table ended %0d cycles after the first set waits, expected %0d",
                            last_accept_cycle - set_waits, offset));

    // Only a table that ends before the set waits is left untimed.
    wait_until(set_waits + 600);
    wait_sorted(sort_cycles);
    expected = (offset < 0) ? 5 * 10 + 523 : 5 * 3 + 523;
    $display("3-record table ending %0d cycles after the 10-record set waits: SORT_CYCLES %0d",
             offset, sort_cycles);
    if (sort_cycles != expected)
      bench_error($sformatf("SORT_CYCLES read %0d after a table that ended %0d cycles after the set waits, expected %0d",
                            sort_cycles, offset, expected));
    strobe();
    wait_cycles(60);
  endtask

  // One-record tables, each set taken by a strobe before the next table, and
  // one read of SCENE_STATUS per table whose core cycle falls near the first
  // cycle in which the set waits. Bits 1:0 must read 2 before that cycle and
  // 1 from it on. The core cycle is seen only through the probe, so the runs
  // without it check the read's window and that both values were seen.
  //
  // The core registers its inputs once, so a read whose value the core took
  // in cycle c shows what a strobe at the port in cycle c - 1 would find.
  localparam int STATUS_READS = 96;
  localparam int INPUT_STAGE  = 1;

  function automatic string wait_text(longint offset);
    if (offset == 0)
      return "W";
    return $sformatf("W%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  task automatic sort_end_status();
    int     lead;
    int     busy_reads;
    int     waiting_reads;
    int     sampled[longint];
    string  offsets;

    // The core takes a read about 1.5 cfg_clk periods after the bench asks
    // for it, so each read is asked for that far ahead of W, give or take
    // 6 cycles.
    lead = int'($floor(1.5 * cfg_period_ns / clk_period_ns + 0.5));
    busy_reads = 0;
    waiting_reads = 0;
    for (int number = 0; number < STATUS_READS; number++) begin
      record_t     records[$];
      longint      set_waits;
      logic [31:0] value;

      wait_cycles($urandom_range(0, 40));
      random_table(1, 2, records);
      model.expect_sort_cycles(5 * 1 + 523);
      send_table(records, 1, 0);
      wait_stream_empty();
      set_waits = last_accept_cycle + 5 * 1 + 523;
      wait_until(set_waits - lead + int'($urandom_range(0, 12)) - 6);
      status_core_cycle = -1;
      csr_read(ADDR_SCENE_STATUS, value);

      if (value[1:0] == 2'b10)
        busy_reads++;
      else if (value[1:0] == 2'b01)
        waiting_reads++;
      else
        bench_error($sformatf("SCENE_STATUS bits 1:0 read %0d near the end of a sort, expected 2 or 1",
                              value[1:0]));
      if (access_start >= set_waits && value[1:0] != 2'b01)
        bench_error($sformatf("SCENE_STATUS bits 1:0 read %0d in a read that started %0d cycles after the set waits",
                              value[1:0], access_start - set_waits));
      if (access_ack < set_waits && value[1:0] != 2'b10)
        bench_error($sformatf("SCENE_STATUS bits 1:0 read %0d in a read acknowledged %0d cycles before the set waits",
                              value[1:0], set_waits - access_ack));
`ifdef DESIGN_PROBES
      if (status_core_cycle < 0) begin
        bench_error("no core cycle seen for the SCENE_STATUS read");
      end else begin
        longint seen;
        int     expected;
        seen = status_core_cycle - INPUT_STAGE;
        expected = (seen < set_waits) ? 2 : 1;
        if (value[1:0] != expected)
          bench_error($sformatf("SCENE_STATUS bits 1:0 read %0d in cycle %s, expected %0d",
                                value[1:0], wait_text(seen - set_waits), expected));
        if (model.sort_end_status(seen) != expected)
          bench_error($sformatf("the model gives SCENE_STATUS bits 1:0 of %0d in cycle %s, expected %0d",
                                model.sort_end_status(seen), wait_text(seen - set_waits), expected));
        if (sampled.exists(seen - set_waits))
          sampled[seen - set_waits]++;
        else
          sampled[seen - set_waits] = 1;
      end
`endif
      strobe();
    end

    $display("SCENE_STATUS across the end of a sort: %0d reads, %0d busy and %0d with the set waiting",
             STATUS_READS, busy_reads, waiting_reads);
    if (busy_reads == 0 || waiting_reads == 0)
      bench_error("the SCENE_STATUS reads did not see both the busy sorter and the waiting set");
`ifdef DESIGN_PROBES
    offsets = "";
    for (longint offset = -40; offset <= 40; offset++)
      if (sampled.exists(offset))
        offsets = {offsets, $sformatf(" %s:%0d", wait_text(offset), sampled[offset])};
    $display("  cycle of each read, from the first cycle W in which the set waits:%s", offsets);
    for (longint offset = -1; offset <= 1; offset++)
      if (!sampled.exists(offset))
        bench_error($sformatf("no SCENE_STATUS read sampled cycle %s", wait_text(offset)));
`else
    $display("  the probe is not compiled in this build, so the core cycle of each read is not seen");
`endif
  endtask

  task automatic sort_end_cases();
    for (int offset = -1; offset <= 1; offset++)
      sort_end_timing(offset);
    sort_end_status();
  endtask

  task automatic test_sort_end();
    cycle_limit = 100000;
    power_up();
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);
    sort_end_cases();
    check_registers();
  endtask

  // ==========================================================================
  // Test: core reset in mid-sort, then a tap at delay 1,023
  // ==========================================================================

  task automatic test_reset_mid_sort();
    record_t records[$];
    int      sort_cycles;
    longint  n_first;

    cycle_limit = 30000;
    power_up();
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 0);
    random_table(200, 2, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_cycles(700);
    core_reset(40);
    wait_cycles(1);
    configure(1, 1, 8'hFF);
    check_registers();

    records = {make_record(1023, 2, 63, 0, 24'h01F000, 16'h1234),
               make_record(1, 5, 40, 0, 24'h000000, 16'h4000),
               make_record(1022, 2, 20, 1, 24'hFF0000, 16'h0000)};
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();

    // tap count while the strobe is held
    csr_check(ADDR_SCENE_STATUS);
    start_samples(SAMPLES_RANDOM, 0);

    // channel 2 is zero until input sample 0 reaches delay 1,022
    n_first = 0;
    while ((cycle - rx_zero) < 2 * 1040 + 26) begin
      @(tick);
      if (seen_valid) begin
        longint n;
        n = (cycle - 1 - rx_zero - 26) / 2;
        if (n < 1022 && seen_data[95:64] !== 32'h0)
          bench_error($sformatf("channel 2 not zero at output sample %0d", n));
        if (n >= 1023 && seen_data[95:64] !== 32'h0)
          n_first++;
      end
    end
    if (n_first == 0)
      bench_error("channel 2 stayed zero after the delay line filled");
    wait_cycles(200);
    check_registers();
  endtask

  // ==========================================================================
  // Test: core reset in mid-table
  // ==========================================================================

  // Records of gain at most 63/128, with one at 63/64 in the given place.
  // Delays stay under 64, so that every kept tap renders soon after a switch.
  function automatic void weak_table(int size, int strongest, output record_t records[$]);
    records = {};
    for (int index = 0; index < size; index++)
      records.push_back(make_record($urandom_range(0, 63), $urandom_range(0, 7), $urandom_range(1, 63),
                                    $urandom_range(1, 3), 24'($urandom), 16'($urandom)));
    records[strongest] = make_record(33, 5, 63, 0, 24'h01C000, 16'h2400);
  endfunction

  // Cycles in which a beat carried a nonzero value.
  task automatic count_nonzero(longint cycles, output longint beats);
    beats = 0;
    repeat (cycles) begin
      @(tick);
      if (seen_valid && seen_data !== '0)
        beats++;
    end
  endtask

  // A complete table after the remainder, which must be rendered.
  task automatic whole_table_rendered(string name);
    record_t records[$];
    int      sort_cycles;
    longint  beats;
    weak_table(100, 57, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(100);
    csr_check(ADDR_SCENE_STATUS);
    count_nonzero(400, beats);
    if (beats == 0)
      bench_error($sformatf("%s: the whole table after the remainder was not rendered", name));
  endtask

  // The remainder streams in after the reset and must form no table, so
  // the strobe finds no set and the head slice sends zeros.
  task automatic remainder_discarded(string name);
    longint beats;
    wait_stream_empty();
    wait_cycles(20);
    csr_check(ADDR_SCENE_STATUS);
    wait_cycles(SORT_BOUND + 100);
    csr_check(ADDR_SCENE_STATUS);
    start_samples(SAMPLES_RANDOM, 1);
    strobe();
    wait_cycles(100);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);
    count_nonzero(300, beats);
    if (beats != 0)
      bench_error($sformatf("%s: %0d beats rendered after the remainder", name, beats));
  endtask

  task automatic test_reset_mid_table();
    record_t records[$];
    record_t rest[$];
    int      sort_cycles;
    longint  beats;

    cycle_limit = 100000;
    power_up();
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);

    // a set renders before the reset
    weak_table(20, 3, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(200);

    // Core reset after record 30 of 100, the strongest being record 10. The
    // sender holds record 31 through the reset, then sends the rest.
    weak_table(100, 9, records);
    rest = records[30:99];
    records = records[0:29];
    send_table(records, 0, 0);
    wait_stream_empty();
    wait_cycles(10);
    rst_request = 1;
    rx_noise = 1;
    wait_cycles(40);
    send_table(rest, 1, 0);
    rx_noise = 0;
    rst_request = 0;
    wait_ready();
    wait_cycles(model.crossing_margin + 16);
    configure(1, 1, 8'hFF);
    remainder_discarded("reset in an open table");
    whole_table_rendered("reset in an open table");

    // core reset while the rest of a table closed by a strobe is discarded
    weak_table(60, 4, records);
    rest = records[20:59];
    records = records[0:19];
    send_table(records, 0, 0);
    wait_stream_empty();
    strobe();
    records = rest[0:9];
    rest = rest[10:39];
    send_table(records, 0, 0);
    wait_stream_empty();
    csr_check(ADDR_COUNTER_BASE + INCOMPLETE);
    wait_cycles(10);
    rst_request = 1;
    rx_noise = 1;
    wait_cycles(40);
    send_table(rest, 1, 0);
    rx_noise = 0;
    rst_request = 0;
    wait_ready();
    wait_cycles(model.crossing_margin + 16);
    csr_check(ADDR_CTRL);
    configure(1, 1, 8'hFF);
    remainder_discarded("reset in a discarded remainder");
    whole_table_rendered("reset in a discarded remainder");

    // Both resets together, as at power-up: the ingest starts idle, so the
    // remainder forms a table, and CTRL.HEAD is cleared.
    weak_table(100, 9, records);
    rest = records[30:99];
    records = records[0:29];
    send_table(records, 0, 0);
    wait_stream_empty();
    wait_cycles(10);
    fork
      power_up();
      begin
        wait_cycles(30);
        send_table(rest, 1, 0);
      end
    join
    csr_check(ADDR_CTRL);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_check(ADDR_SCENE_STATUS);
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);
    strobe();
    wait_cycles(100);
    count_nonzero(300, beats);
    if (beats == 0)
      bench_error("after both resets the remainder was not rendered");

    // A record taken as a core reset begins belongs to the table that the
    // reset finds. The first record of a table, or the scat_last of an open
    // one, is put on the bus at each offset from the fall of rst_n, before
    // and after scat_ready falls.
    for (int offset = 0; offset < 5; offset++)
      for (int last = 0; last < 2; last++) begin
        weak_table(20, 6, records);
        rest = records;
        if (last) begin
          rest = records[19:19];
          records = records[0:18];
          send_table(records, 0, 0);
          wait_stream_empty();
        end
        wait_cycles(10);
        rst_request = 1;
        wait_cycles(offset);
        send_table(rest, 1, 0);
        wait_cycles(40);
        rst_request = 0;
        wait_ready();
        wait_cycles(model.crossing_margin + 16);
        csr_write(ADDR_CTRL, 32'h3);
        wait_stream_empty();
        wait_cycles(20);
        csr_check(ADDR_SCENE_STATUS);
        wait_sorted(sort_cycles);
        start_samples(SAMPLES_RANDOM, 1);
        strobe();
        wait_cycles(100);
        csr_check(ADDR_SCENE_STATUS);
        csr_check(ADDR_COUNTER_BASE + NOT_READY);
      end
    check_registers();
  endtask

  // ==========================================================================
  // Test: strobe while the sorter runs and a set waits
  // ==========================================================================

  task automatic test_strobe_in_sort();
    record_t records[$];
    int      sort_cycles;
    int      measured;
    longint  complete;

    cycle_limit = 30000;
    power_up();
    configure(1, 1, 8'hFF);
    start_samples(SAMPLES_RANDOM, 1);

    // T_sort of a 64-record table, known for the strobes below
    random_table(64, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(measured);
    strobe();
    wait_cycles(200);

    // an empty set waits: the strobe takes it and the sorted set waits after
    csr_write(ADDR_TABLE_CMD, 32'h1);
    wait_cycles(20);
    random_table(64, 1, records);
    model.expect_sort_cycles(measured);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    strobe_at(complete + measured / 2);
    wait_until(complete + measured / 2 + 40);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);
    wait_sorted(sort_cycles);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    strobe();
    wait_cycles(200);

    // an older sorted set waits: the strobe takes it
    random_table(64, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    random_table(64, 1, records);
    model.expect_sort_cycles(measured);
    send_table(records, 1, 0);
    wait_stream_empty();
    complete = last_accept_cycle;
    strobe_at(complete + measured / 2);
    wait_until(complete + measured / 2 + 40);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);
    wait_sorted(sort_cycles);
    csr_check(ADDR_SCENE_STATUS);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    strobe();
    wait_cycles(300);
    check_registers();
  endtask

  // ==========================================================================
  // Test: saturation and counters
  // ==========================================================================

  task automatic test_counters();
    record_t     records[$];
    int          sort_cycles;
    logic [31:0] value;
    logic [255:0] upstream;

    cycle_limit = 60000;
    power_up();
    configure(0, 1, 8'hFF);

    // constant input and phase: every lane output keeps its sign
    rx_const_i = 16000;
    rx_const_q = 9000;
    records = {};
    for (int lane = 0; lane < model.lanes; lane++)
      records.push_back(lane_record(lane, 0, lane, 24'h000000, 16'(lane * 16'h2800)));
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    start_samples(SAMPLES_CONSTANT, 0);
    strobe();
    wait_cycles(80);

    // upstream values of the same sign push every busy channel over the limit
    upstream = '0;
    for (int lane = 0; lane < model.lanes; lane++) begin
      int y_i;
      int y_q;
      render(records[lane], 16000, 9000, 0, y_i, y_q);
      upstream[32 * lane +: 16] = (y_i >= 0) ? 16'h7FFF : 16'h8000;
      upstream[32 * lane + 16 +: 16] = (y_q >= 0) ? 16'h7FFF : 16'h8000;
    end
    casc_constant = upstream;
    casc_kind = CASCADE_CONSTANT;
    casc_percent = 100;

    // clearing write while the counter runs
    wait_cycles(2000);
    csr_check(ADDR_COUNTER_BASE + SATURATION);
    csr_write(ADDR_COUNTER_BASE + SATURATION, 32'hFFFF_FFFF);
    csr_check(ADDR_COUNTER_BASE + SATURATION);

    // run to the stop at 65,535
    while (model.counter_low[SATURATION] < COUNTER_MAX) begin
      wait_cycles(2000);
      csr_check(ADDR_COUNTER_BASE + SATURATION);
    end
    wait_cycles(200);
    csr_read(ADDR_COUNTER_BASE + SATURATION, value);
    if (value !== 32'd65535)
      bench_error($sformatf("SATURATION_COUNT read %0d after the stop, expected 65535", value));
    csr_write(ADDR_COUNTER_BASE + SATURATION, 32'h0);
    casc_kind = CASCADE_OFF;
    wait_cycles(40);
    csr_read(ADDR_COUNTER_BASE + SATURATION, value);
    if (value > 32'd2000)
      bench_error($sformatf("SATURATION_COUNT read %0d after clearing", value));

    // every other counter counts and clears
    random_table(260, 2, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(40);
    strobe();
    random_table(5, 2, records);
    send_table(records, 0, 0);
    wait_stream_empty();
    wait_cycles(40);
    strobe();
    random_table(3, 2, records);
    send_table(records, 1, 0);
    random_table(4, 2, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_write(ADDR_TABLE_CMD, 32'h1);
    wait_cycles(20);
    check_registers();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      csr_write(ADDR_COUNTER_BASE + 10'(counter), 32'h0);
      csr_read(ADDR_COUNTER_BASE + 10'(counter), value);
      if (counter != SATURATION && value !== 0)
        bench_error($sformatf("counter %0d read %0d after clearing", counter, value));
    end
    check_registers();
  endtask

  // ==========================================================================
  // Test: head and non-head cascade, enable
  // ==========================================================================

  task automatic test_cascade();
    record_t records[$];
    int      sort_cycles;

    cycle_limit = 40000;
    power_up();

    // non-head: beats on either phase pass through while nothing renders
    configure(0, 1, 8'hFF);
    casc_kind = CASCADE_ANY;
    casc_percent = 70;
    casc_shift = 0;
    wait_cycles(300);
    start_samples(SAMPLES_RANDOM, 1);
    wait_cycles(300);

    // then aligned beats with gaps, with a set rendering
    casc_kind = CASCADE_RANDOM;
    casc_percent = 60;
    casc_shift = 1;
    random_table(20, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(600);

    // beats on either phase while the set renders: off the sample phase
    // nothing local is due, so the upstream value leaves alone
    casc_kind = CASCADE_ANY;
    casc_percent = 80;
    wait_cycles(400);
    casc_kind = CASCADE_RANDOM;
    casc_percent = 60;

    // a disabled slice passes the cascade through
    csr_write(ADDR_CTRL, 32'h0);
    wait_cycles(400);
    csr_write(ADDR_CTRL, 32'h1);
    wait_cycles(400);
    csr_write(ADDR_CTRL, 32'h0);
    wait_cycles(100);
    csr_write(ADDR_CTRL, 32'h1);
    wait_cycles(200);
    check_registers();

    // head slice: the cascade input is ignored
    core_reset(30);
    configure(1, 1, 8'hFF);
    casc_kind = CASCADE_ANY;
    casc_percent = 50;
    random_table(9, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    start_samples(SAMPLES_RANDOM, 0);
    wait_cycles(600);
    csr_write(ADDR_CTRL, 32'h2);
    wait_cycles(300);
    csr_write(ADDR_CTRL, 32'h3);
    wait_cycles(300);
    check_registers();
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [9:0]  unused[6];

    cycle_limit = 60000;
    unused = '{10'h007, 10'h00F, 10'h016, 10'h01F, 10'h200, 10'h3FF};

    // during the core's power-up reset the configuration side answers
    rst_request = 1;
    cfg_rst_n = 1'b0;
    model.configuration_reset_start();
    wait_cycles(model.power_up_cycles());
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    model.configuration_reset();
    repeat (4) @(posedge cfg_clk);
    csr_check(ADDR_STATUS);
    csr_check(ADDR_CTRL);
    csr_write(ADDR_CHAN_EN, 32'h0F);
    csr_check(ADDR_STATUS);
    csr_write(ADDR_STATUS, 32'h2);
    csr_check(ADDR_STATUS);
    rst_request = 0;
    wait_ready();
    wait_cycles(60);

    check_registers();
    csr_write(ADDR_CTRL, 32'hFFFF_FFFF);
    csr_check(ADDR_CTRL);
    csr_write(ADDR_CTRL, 32'h0000_0001);
    csr_check(ADDR_CTRL);
    csr_write(ADDR_CHAN_EN, 32'hFFFF_FF3C);
    csr_check(ADDR_CHAN_EN);
    csr_write(ADDR_CHAN_EN, 32'h0000_00FF);

    // read-only registers ignore writes
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_SCENE_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDR_SORT_CYCLES, 32'hFFFF_FFFF);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_registers();

    // unused addresses read 0 and ignore writes
    foreach (unused[index]) begin
      csr_write(unused[index], 32'hFFFF_FFFF);
      csr_check(unused[index]);
    end
    check_registers();

    // a request held over the acknowledge is not taken twice
    csr_hold_after = 3;
    csr_check(ADDR_ID);
    csr_check(ADDR_CTRL);
    csr_write(ADDR_TABLE_CMD, 32'h1);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    csr_write(ADDR_TABLE_CMD, 32'h1);
    csr_hold_after = 0;
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    csr_write(ADDR_TABLE_CMD, 32'h0);
    csr_check(ADDR_COUNTER_BASE + REPLACED);
    csr_check(ADDR_SCENE_STATUS);

    // a random mix of accesses
    repeat (60) begin
      logic [9:0] address;
      address = 10'($urandom_range(0, 23));
      if (address == ADDR_TABLE_CMD || address == ADDR_CTRL)
        address = ADDR_ID;
      if ($urandom_range(0, 3) == 0)
        csr_write(address, $urandom);
      else
        csr_check(address);
    end
    check_registers();

    // a CTRL write that meets a core reset, and accesses at the crossing margin
    head_write_sweep();
    crossing_edges();
    check_registers();
  endtask

  // ==========================================================================
  // Test: core reset alone, in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    record_t     records[$];
    int          sort_cycles;
    logic [31:0] value;
    bit          acked;
    int          polls;
    bit          seen_in_reset;

    cycle_limit = 90000;
    power_up();
    configure(0, 1, 8'h3F);
    random_table(12, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    start_samples(SAMPLES_RANDOM, 1);
    casc_kind = CASCADE_RANDOM;
    casc_shift = 2;
    strobe();
    wait_cycles(300);

    // reset while a table streams in and an access is in flight
    random_table(100, 1, records);
    send_table(records, 1, 0);
    wait_cycles(30);
    fork
      csr_check(ADDR_COUNTER_BASE + SATURATION);
      begin
        wait_cycles(3);
        core_reset(80);
      end
    join
    csr_write(ADDR_CTRL, 32'h1);
    csr_read(ADDR_CTRL, value);
    model.settle_ctrl(value);
    csr_check(ADDR_STATUS);
    csr_check(ADDR_CHAN_EN);
    check_registers();
    wait_stream_empty();
    wait_sorted(sort_cycles);
    wait_cycles(4);

    // the access in the first cycle after the reset ends
    core_reset_access(ADDR_CTRL, 32'h1);
    core_reset_access(ADDR_COUNTER_BASE + SATURATION, 32'h0);

    // accesses while the core is held in reset
    rst_request = 1;
    wait_cycles(62);
    csr_check(ADDR_CTRL);
    csr_check(ADDR_STATUS);
    csr_write(ADDR_CTRL, 32'h3);
    csr_check(ADDR_COUNTER_BASE + DROP);
    csr_write(ADDR_STATUS, 32'h2);
    csr_check(ADDR_STATUS);
    rst_request = 0;
    wait_ready();
    csr_check(ADDR_CTRL);

    // STATUS.CORE_IN_RESET falls a little after scat_ready rises. A core
    // access started once it reads 0 is answered by the core, so CHAN_EN
    // reads its reset value and ACCESS_IN_RESET stays clear.
    csr_write(ADDR_CHAN_EN, 32'h0F);
    csr_write(ADDR_STATUS, 32'h2);
    rst_request = 1;
    wait_cycles(40);
    rst_request = 0;
    polls = 0;
    seen_in_reset = 0;
    do begin
      csr_read(ADDR_STATUS, value);
      seen_in_reset |= value[0];
      polls++;
    end while ((value[0] || !seen_in_reset) && polls < 200);
    if (!seen_in_reset || value[0])
      bench_error("STATUS.CORE_IN_RESET did not rise and fall around the core reset");
    csr_read(ADDR_CHAN_EN, value);
    if (value !== 32'hFF)
      bench_error($sformatf("CHAN_EN read %h after CORE_IN_RESET read 0, expected its reset value ff", value));
    csr_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0)
      bench_error("STATUS.ACCESS_IN_RESET set by a core access after CORE_IN_RESET read 0");
    wait_cycles(model.crossing_margin + 16);

    // normal work resumes
    configure(0, 1, 8'hFF);
    random_table(7, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    start_samples(SAMPLES_RANDOM, 1);
    wait_cycles(400);
    check_registers();

    // samples and beats in every cycle through the end of the initialization,
    // and a strobe in the initialization, which finds no set
    casc_kind = CASCADE_ANY;
    casc_percent = 100;
    rst_request = 1;
    wait_cycles(30);
    rst_request = 0;
    rx_through = 1;
    rx_run = 1;
    strobe_at(cycle + 100);
    wait_ready();
    wait_cycles(model.crossing_margin + 16);
    casc_kind = CASCADE_RANDOM;
    rx_through = 0;
    configure(0, 1, 8'hFF);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);

    random_table(9, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    wait_cycles(400);
    check_registers();

    // rst_n low across one clk edge as a record is offered, in a head slice
    casc_kind = CASCADE_OFF;
    core_reset(40);
    configure(1, 1, 8'hFF);
    one_edge_resets();
    check_registers();
  endtask

  // Core reset in mid-traffic, then an access in the first cycle after it.
  task automatic core_reset_access(logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          acked;
    record_t     records[$];
    int          sort_cycles;

    configure(0, 1, 8'hFF);
    random_table(5, 1, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    strobe();
    start_samples(SAMPLES_RANDOM, 1);
    wait_cycles(200);
    core_reset(50, 0);
    agent(AGENT_WRITE, address, data, 0, value, acked);
    if (!acked)
      bench_error("the access after the core reset was not acknowledged");
    csr_read(ADDR_CTRL, value);
    model.settle_ctrl(value);
    csr_check(ADDR_STATUS);
    csr_write(ADDR_STATUS, 32'h2);
    csr_check(ADDR_STATUS);
  endtask

  // ==========================================================================
  // Test: configuration reset alone, in mid-traffic
  // ==========================================================================

  task automatic test_cfg_reset();
    record_t     records[$];
    int          sort_cycles;
    logic [31:0] value;
    logic [31:0] previous;
    bit          acked;
    int          held_empty;
    int          held_clear;

    cycle_limit = 160000;
    power_up();
    configure(0, 1, 8'hFF);
    random_table(16, 0, records);
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    start_samples(SAMPLES_RANDOM, 0);
    casc_kind = CASCADE_RANDOM;
    casc_shift = 0;
    strobe();
    wait_cycles(200);

    // an empty set waits, so an abandoned TABLE_CMD.EMPTY changes only REPLACED_COUNT
    csr_write(ADDR_TABLE_CMD, 32'h1);
    for (int delay = 0; delay < 14; delay++) begin
      csr_check(ADDR_COUNTER_BASE + REPLACED);
      // An odd number of commands before the write leaves the request toggle
      // at 1 when the reset lands, the case of review finding D3.
      if (delay % 2 == 1) csr_check(ADDR_COUNTER_BASE + REPLACED);
      fork
        begin
          logic [31:0] unused;
          bit          taken;
          agent(AGENT_WRITE, ADDR_TABLE_CMD, 32'h1, 0, unused, taken);
        end
        begin
          @(posedge cfg_clk);
          repeat (delay) @(posedge cfg_clk);
          cfg_reset(3 + delay % 3);
        end
      join
      // the request in the first cycle after the reset
      csr_now(0, ADDR_COUNTER_BASE + REPLACED, '0, value, acked);
      if (!acked)
        bench_error("the read after the configuration reset was not acknowledged");
      settle_replaced(value);
      repeat (20) @(posedge cfg_clk);
      csr_check(ADDR_COUNTER_BASE + REPLACED);
    end

    // TABLE_CMD.EMPTY held high through a reset that abandons it, while a
    // one-record table sorts. The empty set that waits keeps the write's
    // own effect to REPLACED_COUNT, and the sorted set must still wait
    // after the reset, because the held request is not taken again.
    held_empty = 0;
    records = {lane_record(0, 2, 5, 24'h00A000, 16'h1400)};
    send_table(records, 1, 0);
    wait_stream_empty();
    wait_sorted(sort_cycles);
    csr_write(ADDR_TABLE_CMD, 32'h1);
    wait_cycles(20);
    for (int delay = 0; delay < HOLD_DELAYS; delay++) begin
      csr_read(ADDR_COUNTER_BASE + REPLACED, previous);
      model.expect_sort_cycles(sort_cycles);
      send_table(records, 1, 0);
      wait_stream_empty();
      csr_hold_reset = 1;
      fork
        begin
          logic [31:0] unused;
          agent(AGENT_WRITE, ADDR_TABLE_CMD, 32'h1, 0, unused, acked);
        end
        begin
          @(posedge cfg_clk);
          repeat (delay) @(posedge cfg_clk);
          cfg_reset(HOLD_RESET_LENGTH);
        end
      join
      csr_hold_reset = 0;
      held_access_after(ADDR_COUNTER_BASE + REPLACED, value);
      settle_replaced(value);
      if (!acked && value == previous + 2)
        held_empty++;
      strobe();
      wait_cycles(100);
      csr_check(ADDR_SCENE_STATUS);
      csr_write(ADDR_TABLE_CMD, 32'h1);
      wait_cycles(20);
    end

    // A clearing write of NOT_READY_COUNT held the same way, with strobes
    // that find no set counting during the reset. A second clearing after
    // the reset would lose them.
    held_clear = 0;
    strobe();
    wait_cycles(40);
    for (int delay = 0; delay < HOLD_DELAYS; delay++) begin
      strobe();
      wait_cycles(40);
      csr_read(ADDR_COUNTER_BASE + NOT_READY, previous);
      csr_hold_reset = 1;
      fork
        begin
          logic [31:0] unused;
          agent(AGENT_WRITE, ADDR_COUNTER_BASE + NOT_READY, 32'h0, 0, unused, acked);
        end
        begin
          @(posedge cfg_clk);
          repeat (delay) @(posedge cfg_clk);
          cfg_reset(HOLD_RESET_LENGTH);
        end
        begin
          wait (cfg_rst_n === 1'b0);
          for (int number = 0; number < HOLD_STROBES; number++)
            strobe_at(cycle + 40 + 64 * number);
        end
      join
      csr_hold_reset = 0;
      held_access_after(ADDR_COUNTER_BASE + NOT_READY, value);
      if (value < HOLD_STROBES)
        bench_error($sformatf("NOT_READY_COUNT read %0d after %0d strobes that found no set", value,
                              HOLD_STROBES));
      if (!acked && value == HOLD_STROBES && previous != 0)
        held_clear++;
    end
    $display("held requests abandoned after taking effect: %0d of %0d TABLE_CMD.EMPTY, %0d of %0d clearing",
             held_empty, HOLD_DELAYS, held_clear, HOLD_DELAYS);
    if (held_empty == 0 || held_clear == 0)
      bench_error("no held request was abandoned after it took effect in the core");

    // a read in flight, a write in flight, and STATUS after the reset
    fork
      csr_check(ADDR_COUNTER_BASE + SATURATION);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_reset(3);
      end
    join
    csr_now(0, ADDR_STATUS, '0, value, acked);
    if (!acked)
      bench_error("the read after the configuration reset was not acknowledged");
    fork
      begin
        logic [31:0] unused;
        bit          taken;
        agent(AGENT_WRITE, ADDR_CHAN_EN, 32'h0000_00F0, 0, unused, taken);
      end
      begin
        repeat (4) @(posedge cfg_clk);
        cfg_reset(3);
      end
    join
    csr_read(ADDR_CHAN_EN, value);
    model.settle_chan_en(value);
    csr_write(ADDR_CHAN_EN, 32'hFF);

    // the core rendered on throughout; the waiting empty set takes over now
    strobe();
    wait_cycles(200);
    check_registers();

    // configuration and core resets that partly overlap, in either order,
    // after a core reset that stops the cadence
    casc_kind = CASCADE_OFF;
    core_reset(40);
    reset_overlaps();
    check_registers();
  endtask

  localparam int HOLD_DELAYS       = 5;
  localparam int HOLD_RESET_LENGTH = 60;
  localparam int HOLD_STROBES      = 6;

  // After a held request: csr_req low for a cycle, then a read, which must
  // be taken and answered in the usual time.
  task automatic held_access_after(logic [9:0] address, output logic [31:0] value);
    bit acked;
    @(posedge cfg_clk);
    #1;
    csr_now(0, address, '0, value, acked);
    if (!acked)
      bench_error("the access after a request held over the reset was not acknowledged");
  endtask

  // Called at a cfg_clk edge; returns 1 ns after the edge that ends it.
  task automatic cfg_reset(int length);
    #1;
    cfg_abandon = 1;
    cfg_rst_n = 1'b0;
    model.configuration_reset_start();
    repeat (length) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    cfg_abandon = 0;
    model.configuration_reset();
  endtask

  // An abandoned write is settled by reading the counter that it moves.
  task automatic settle_replaced(logic [31:0] value);
    if (value < model.counter_low[REPLACED] || value > model.counter_high[REPLACED])
      bench_error($sformatf("REPLACED_COUNT read %0d, expected %0d to %0d", value,
                            model.counter_low[REPLACED], model.counter_high[REPLACED]));
    model.settle_counter(REPLACED, value);
  endtask

  // ==========================================================================
  // Placing events against cfg_clk edges
  // ==========================================================================

  // The bench cycle 1 ns after the given cfg_clk edge, numbered as cfg_cycle
  // counts, or -1 where that instant lies within 5 ps of a clk edge. Both
  // clocks run on the picosecond grid, so the count is exact.
  function automatic longint cycle_after_cfg_edge(longint edge_number);
    longint clk_ps;
    longint first_ps;
    longint cfg_ps;
    longint since;
    clk_ps = longint'($floor(clk_period_ns * 1000.0 + 0.5));
    first_ps = clk_ps - longint'($floor(clk_period_ns * 500.0));
    cfg_ps = longint'($floor(cfg_period_ns * 1000.0 + 0.5));
    since = 300 + cfg_ps / 2 + (edge_number - 1) * cfg_ps + 1000 - first_ps;
    if (since % clk_ps < 5 || since % clk_ps > clk_ps - 5)
      return -1;
    return since / clk_ps + 1;
  endfunction

  // A cfg_clk edge at least `ahead` cycles from now, and the cycle 1 ns after it.
  function automatic void plan_cfg_edge(longint ahead, output longint edge_number, output longint at);
    edge_number = cfg_cycle + longint'($ceil(real'(ahead) * clk_period_ns / cfg_period_ns)) + 1;
    while (cycle_after_cfg_edge(edge_number) < 0)
      edge_number++;
    at = cycle_after_cfg_edge(edge_number);
  endfunction

  // Returns 1 ns after the given cfg_clk edge, which must lie ahead.
  task automatic wait_cfg_edge(longint edge_number, longint at);
    while (cfg_cycle < edge_number) begin
      @(posedge cfg_clk);
      #1;
    end
    if (cfg_cycle != edge_number || cycle != at)
      bench_error($sformatf("cfg_clk edge %0d reached at cycle %0d, planned for edge %0d at cycle %0d",
                            cfg_cycle, cycle, edge_number, at));
  endtask

  // rst_n is driven low from the edge after the current one, so that the
  // first edge to sample it low is the given one.
  task automatic reset_from(longint first_low);
    wait_until(first_low - 1);
    rst_request = 1;
  endtask

  task automatic reset_until(longint first_high);
    wait_until(first_high - 1);
    rst_request = 0;
  endtask

  // Polls STATUS until CORE_IN_RESET reads 0 after the reset has ended.
  task automatic wait_core_seen_up();
    logic [31:0] value;
    int          polls;
    wait_ready();
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, value);
      polls++;
    end while (value[0] && polls < 20);
    if (value[0])
      bench_error("STATUS.CORE_IN_RESET did not fall after the core reset");
  endtask

  // ==========================================================================
  // Core reset across one clock edge (review finding K1)
  // ==========================================================================

  // The last edge at which a record is taken, counted from E0.
  localparam int RESET_TAKES = 2;

  // rst_n is low at exactly one clk edge, E0, while the first record of a
  // table is offered from edge E0 + offset on. Up to E0 + 2 the record is
  // taken and belongs to the state that the reset finds, so the rest of its
  // table is discarded, or a one-record table is lost. From E0 + 3 it waits
  // through the initialization and starts a whole table.
  task automatic one_edge_reset(int offset, bit single);
    record_t     records[$];
    longint      first_low;
    longint      taken;
    longint      beats;
    logic [31:0] value;
    bit          kept;
    string       name;

    weak_table(single ? 1 : 30, 0, records);
    name = {"one-edge reset, first record offered from ", edge_text(offset)};
    if (single)
      name = {"one-edge reset, one-record table offered from ", edge_text(offset)};
    wait_stream_empty();
    wait_cycles(10);
    accept_cycles = {};
    log_accepts = 1;
    first_low = cycle + 4;
    while (cycle < first_low + 4) begin
      if (cycle == first_low - 1)
        rst_request = 1;
      if (cycle == first_low)
        rst_request = 0;
      if (cycle == first_low + offset - 1)
        send_table(records, 1, 0);
      @(tick);
    end
    wait_ready();
    wait_stream_empty();
    log_accepts = 0;
    if (accept_cycles.size() == 0) begin
      bench_error($sformatf("%s: no record taken", name));
      return;
    end
    taken = accept_cycles[0] - first_low;
    kept = offset > RESET_TAKES;
    if (kept)
      $display("%s: taken at %s, table kept", name, edge_text(taken));
    else
      $display("%s: taken at %s, table lost", name, edge_text(taken));
    if (offset <= RESET_TAKES && taken != offset)
      bench_error($sformatf("%s: taken at %s", name, edge_text(taken)));
    if (offset > RESET_TAKES && taken < 258)
      bench_error($sformatf("%s: taken at %s, during the reset", name, edge_text(taken)));

    // Once any sort of the table would be over, the set must be there, or
    // not, before the strobe.
    wait_cycles(model.crossing_margin + 16);
    csr_write(ADDR_CTRL, 32'h3);
    wait_cycles(SORT_BOUND + 100);
    csr_probe(ADDR_SCENE_STATUS, value);
    if (value[0] !== kept || value[1] !== 1'b0)
      bench_error($sformatf("%s: SCENE_STATUS read %h, expected %0d sets waiting", name, value, kept));
    csr_check(ADDR_SCENE_STATUS);
    start_samples(SAMPLES_RANDOM, 1);
    strobe();
    wait_cycles(100);
    csr_check(ADDR_COUNTER_BASE + NOT_READY);
    count_nonzero(300, beats);
    if (kept && beats == 0)
      bench_error($sformatf("%s: the table was not rendered", name));
    if (!kept && beats != 0)
      bench_error($sformatf("%s: %0d beats rendered from a table the reset discarded", name, beats));
  endtask

  function automatic string edge_text(longint offset);
    if (offset < 0)
      return $sformatf("E0%0d", offset);
    return $sformatf("E0+%0d", offset);
  endfunction

  task automatic one_edge_resets();
    int offsets[6] = '{2, -1, 0, 1, 3, 4};
    for (int single = 0; single < 2; single++)
      foreach (offsets[index])
        one_edge_reset(offsets[index], single);
  endtask

  task automatic test_one_edge_reset();
    cycle_limit = 80000;
    power_up();
    configure(1, 1, 8'hFF);
    one_edge_resets();
    check_registers();
  endtask

  // ==========================================================================
  // CTRL write that meets a core reset (review finding K2)
  // ==========================================================================

  // The first clk edge after the given cfg_clk edge.
  function automatic longint clk_edge_after_cfg_edge(longint edge_number);
    longint clk_ps;
    longint first_ps;
    longint cfg_ps;
    clk_ps = longint'($floor(clk_period_ns * 1000.0 + 0.5));
    first_ps = clk_ps - longint'($floor(clk_period_ns * 500.0));
    cfg_ps = longint'($floor(cfg_period_ns * 1000.0 + 0.5));
    return (300 + cfg_ps / 2 + (edge_number - 1) * cfg_ps - first_ps) / clk_ps + 1;
  endfunction

  // A write that flips CTRL.HEAD starts at a cfg_clk edge, and rst_n is
  // first sampled low from 8 cycles before the first clk edge after it to
  // 24 cycles after, so that the reset acts from before the write reaches
  // the core to about 25 cycles after. A write answered with
  // ACCESS_IN_RESET may have set HEAD. One answered by the core must have.
  task automatic head_write_sweep();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] unused;
    bit          acked;
    bit          head_before;
    int          dropped_set;
    int          answered_in_reset;
    string       distance;
    string       answer;

    dropped_set = 0;
    answered_in_reset = 0;
    for (int offset = -8; offset <= 24; offset++) begin
      longint edge_number;
      longint raised;
      longint start_edge;
      csr_read(ADDR_CTRL, value);
      head_before = value[1];
      csr_write(ADDR_STATUS, 32'h2);
      plan_cfg_edge(4, edge_number, raised);
      start_edge = clk_edge_after_cfg_edge(edge_number + 1);
      ctrl_write_core_cycle = -1;
      fork
        begin
          wait_cfg_edge(edge_number, raised);
          csr_now(1, ADDR_CTRL, {30'b0, !head_before, 1'b1}, unused, acked);
        end
        begin
          reset_from(start_edge + offset);
          wait_cycles(40);
          rst_request = 0;
        end
      join
      csr_read(ADDR_STATUS, status);
      wait_core_seen_up();
      csr_read(ADDR_CTRL, value);
      distance = "";
`ifdef DESIGN_PROBES
      if (ctrl_write_core_cycle < 0)
        distance = ", not taken by the core";
      else
        distance = $sformatf(", taken by the core %0d cycles before the reset acted",
                             core_rst_cycle - ctrl_write_core_cycle);
`endif
      answer = "by the core";
      if (status[1])
        answer = "in reset";
      $display("CTRL write, rst_n low %0d cycles after the access started%s: answered %s, HEAD read %0d (was %0d)",
               offset, distance, answer, value[1], head_before);
      if (status[1])
        answered_in_reset++;
      if (status[1] && value[1] != head_before)
        dropped_set++;
      if (!status[1] && value[1] == head_before)
        bench_error("a CTRL write answered by the core before a core reset did not set HEAD");
    end
    $display("CTRL writes answered in reset: %0d, of which %0d set HEAD", answered_in_reset, dropped_set);
    if (dropped_set == 0)
      bench_error("no CTRL write answered in reset had set HEAD");
  endtask

  task automatic test_head_write();
    cycle_limit = 60000;
    power_up();
    head_write_sweep();
    check_registers();
  endtask

  // ==========================================================================
  // Register access at the edge of the crossing margin
  // ==========================================================================

  // A read of CHAN_EN starts `from_fall` cycles after rst_n is first sampled
  // low, or `from_end` cycles after scat_ready rises (from_fall < 0). The
  // model's verdict must be `side`: 0 the core answers, 1 the configuration
  // side, 2 either.
  task automatic crossing_access(int from_fall, int from_end, int side);
    longint      edge_number;
    longint      raised;
    longint      settle;
    logic [31:0] value;
    bit          acked;
    string       place;

    settle = model.ready_rise - model.reset_rise;
    if (from_fall >= 0) begin
      plan_cfg_edge(from_fall + 20, edge_number, raised);
      reset_from(raised - from_fall);
      place = $sformatf("%0d cycles after rst_n fell", from_fall);
    end else begin
      plan_cfg_edge(settle + from_end + 120, edge_number, raised);
      reset_from(raised - from_end - settle - 60);
      reset_until(raised - from_end - settle);
      place = $sformatf("%0d cycles after scat_ready rose", from_end);
    end
    wait_cfg_edge(edge_number, raised);
    csr_now(0, ADDR_CHAN_EN, '0, value, acked);
    if (from_fall < 0 && model.ready_rise != raised - from_end)
      bench_error($sformatf("scat_ready rose at cycle %0d, planned for %0d", model.ready_rise,
                            raised - from_end));
    $display("access %s (margin %0d): model says %s, CHAN_EN read %h", place, model.crossing_margin,
             side_text(access_side), value);
    if (access_start != raised || access_side != side)
      bench_error($sformatf("access %s: started at cycle %0d with verdict %s, planned %0d with %s", place,
                            access_start, side_text(access_side), raised, side_text(side)));
    if (from_fall >= 0) begin
      wait_cycles(20);
      rst_request = 0;
      wait_ready();
    end
    wait_cycles(model.crossing_margin + 16);
    csr_check(ADDR_STATUS);
    csr_write(ADDR_STATUS, 32'h2);
  endtask

  function automatic string side_text(int side);
    case (side)
      0:       return "core";
      1:       return "configuration side";
      default: return "either";
    endcase
  endfunction

  task automatic crossing_edges();
    crossing_access(model.crossing_margin - 1, -1, 2);
    crossing_access(model.crossing_margin, -1, 1);
    crossing_access(-1, model.crossing_margin, 2);
    crossing_access(-1, model.crossing_margin + 1, 0);
  endtask

  task automatic test_crossing_edge();
    cycle_limit = 20000;
    power_up();
    crossing_edges();
    check_registers();
  endtask

  // ==========================================================================
  // Configuration reset that partly overlaps a core reset
  // ==========================================================================

  // CTRL.HEAD is set, then cfg_rst_n is low for six cfg_clk cycles and
  // rst_n for `length` cycles. cfg_first: rst_n falls `offset` cycles after
  // cfg_rst_n rises. Otherwise cfg_rst_n falls `offset` cycles after the
  // first edge that samples rst_n high. The model gives HEAD as cleared,
  // kept or either, and the bench prints what it read.
  task automatic reset_overlap(bit cfg_first, int offset, int length, ref int outcomes[3][2]);
    logic [31:0] value;
    longint      edge_number;
    longint      raised;
    int          verdict;
    string       order;
    string       outcome;

    csr_write(ADDR_CTRL, 32'h3);
    csr_check(ADDR_CTRL);
    wait_cycles(20);
    if (cfg_first) begin
      plan_cfg_edge(length + 20, edge_number, raised);
      fork
        begin
          wait_cfg_edge(edge_number, raised);
          cfg_reset(6);
        end
        begin
          reset_from(cycle_after_cfg_edge(edge_number + 6) + offset);
          wait_cycles(length);
          rst_request = 0;
        end
      join
      order = "rst_n falls after cfg_rst_n rises";
    end else begin
      longint first_high;
      first_high = cycle + 20 + length;
      reset_from(first_high - length);
      fork
        reset_until(first_high);
        begin
          wait_until(first_high + offset);
          cfg_rst_n = 1'b0;
          model.configuration_reset_start();
          repeat (6) @(posedge cfg_clk);
          #1;
          cfg_rst_n = 1'b1;
          model.configuration_reset();
        end
      join
      order = "cfg_rst_n falls after rst_n rises";
    end
    wait_ready();
    verdict = model.reset_config;
    wait_core_seen_up();
    csr_read(ADDR_CTRL, value);
    outcome = "cleared or kept";
    if (verdict == 0)
      outcome = "kept";
    if (verdict == 1)
      outcome = "cleared";
    $display("overlap, %s by %0d: model says HEAD %s, read %0d", order, offset, outcome, value[1]);
    outcomes[verdict][value[1]]++;
  endtask

  // offsets at which rst_n falls while cfg_rst_n is still low
  localparam int OVERLAP_PINS[3] = '{-30, -10, 0};

  // The model's undecided band lies between 4r and 5r + 3 cycles after
  // cfg_rst_n rises, and between 2r - 2 and 3r + 2 cycles before rst_n
  // rises, with r the ratio of the periods.
  task automatic reset_overlaps();
    real ratio;
    int  outcomes[3][2];
    ratio = cfg_period_ns / clk_period_ns;
    outcomes = '{'{0, 0}, '{0, 0}, '{0, 0}};
    foreach (OVERLAP_PINS[index])
      reset_overlap(1, OVERLAP_PINS[index], 40, outcomes);
    for (int offset = int'($floor(4.0 * ratio)) - 6; offset <= int'($ceil(5.0 * ratio)) + 8; offset += 2)
      reset_overlap(1, offset, 40, outcomes);
    for (int offset = -int'($ceil(3.0 * ratio)) - 8; offset <= -int'($floor(2.0 * ratio)) + 6; offset += 2)
      reset_overlap(0, offset, 80, outcomes);
    reset_overlap(0, -60, 80, outcomes);
    $display("overlaps: HEAD cleared %0d, kept %0d, either and cleared %0d, either and kept %0d",
             outcomes[1][0], outcomes[0][1], outcomes[2][0], outcomes[2][1]);
    if (outcomes[1][0] == 0 || outcomes[0][1] == 0)
      bench_error("the overlaps did not give both outcomes");
  endtask

  task automatic test_reset_overlap();
    cycle_limit = 60000;
    power_up();
    reset_overlaps();
    check_registers();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================

  task automatic test_random();
    record_t records[$];
    int      sort_cycles;
    int      steps;

    steps = 30;
    void'($value$plusargs("steps=%d", steps));
    cycle_limit = 20000 + steps * 3000;
    power_up();
    configure($urandom_range(0, 1), 1, 8'($urandom) | 8'h81);
    start_samples(SAMPLES_RANDOM, $urandom_range(0, 3));
    casc_kind = CASCADE_RANDOM;
    casc_percent = $urandom_range(50, 100);
    casc_shift = $urandom_range(0, 4);

    repeat (steps) begin
      case ($urandom_range(0, 9))
        0, 1, 2: begin
          random_table($urandom_range(1, 300), $urandom_range(0, 15), records);
          send_table(records, 1, $urandom_range(0, 30));
          wait_stream_empty();
          wait_sorted(sort_cycles);
          strobe();
        end
        3: begin
          random_table($urandom_range(1, 40), 3, records);
          send_table(records, $urandom_range(0, 1), 0);
          wait_stream_empty();
          strobe();
          random_table($urandom_range(1, 10), 3, records);
          send_table(records, 1, 0);
          wait_stream_empty();
          wait_sorted(sort_cycles);
        end
        4: begin
          csr_write(ADDR_TABLE_CMD, 32'h1);
          wait_cycles(20);
          strobe();
        end
        5: begin
          if (model.sorter_idle())
            csr_write(ADDR_CHAN_EN, $urandom);
        end
        6: begin
          rx_kind = $urandom_range(1, 4);
          rx_shift = $urandom_range(0, 4);
          rx_const_i = $urandom_range(0, 65535) - 32768;
          rx_const_q = $urandom_range(0, 65535) - 32768;
          rx_gaps = $urandom_range(0, 20);
        end
        7: begin
          csr_check(10'($urandom_range(0, 21)));
          csr_write(ADDR_COUNTER_BASE + 10'($urandom_range(0, 5)), $urandom);
        end
        8: begin
          strobe();
        end
        default: begin
          casc_percent = $urandom_range(0, 100);
          casc_shift = $urandom_range(0, 8);
        end
      endcase
      wait_cycles($urandom_range(50, 400));
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    model = new(int'(echo_pkg::LANES));
    model.verbose = $test$plusargs("verbose");
    model.dropped_write_kept_out = $test$plusargs("dropped_write_rule_2_1");
    #1;
    void'($urandom(seed));

    model.set_periods(clk_period_ns, cfg_period_ns);
    @(tick);

    case (test_name)
      "workload":      test_workload();
      "taps":          test_taps();
      "tables":        test_tables();
      "reset_mid_sort": test_reset_mid_sort();
      "counters":      test_counters();
      "cascade":       test_cascade();
      "registers":     test_registers();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "random":        test_random();
      "reset_mid_table": test_reset_mid_table();
      "strobe_in_sort": test_strobe_in_sort();
      "one_edge_reset": test_one_edge_reset();
      "head_write":    test_head_write();
      "crossing_edge": test_crossing_edge();
      "reset_overlap": test_reset_overlap();
      "sort_end":      test_sort_end();
      default:         bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    $display("%s: %0d cycles, %0d records, %0d strobes switched, %0d found no set, %0d values limited",
             test_name, cycle, records_accepted, model.strobes_switched, model.strobes_not_ready,
             model.saturated_values);
    finish_run();
  end

endmodule
