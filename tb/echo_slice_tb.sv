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

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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

  // chirp strobes, by cycle
  longint  strobe_cycles[$];

  // outputs of the last cycle, as the cycle loop saw them
  bit           seen_valid = 0;
  logic [255:0] seen_data  = '0;

  // figures measured at the ports
  longint  first_nonzero_cycle = -1;
  longint  first_valid_cycle   = -1;
  longint  watch_from          = -1;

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

  always @(posedge clk) begin
    longint next;
    bit     valid;
    logic [15:0] value_i;
    logic [15:0] value_q;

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

    // stream handshake of the cycle that ends
    if (scat_valid && scat_ready === 1'b1 && stream_data.size() > 0) begin
      records_accepted++;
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
    if (!rx_started && rx_run && !rx_through) begin
      rx_started = 1;
      rx_zero = next;
    end
    if (rx_started && (next - rx_zero) % 2 == 0) begin
      sample_value((next - rx_zero) / 2, valid, value_i, value_q);
      if ((next - rx_zero) == 0)
        valid = 1;
      rx_valid <= valid;
      rx_i <= value_i;
      rx_q <= value_q;
    end else if (!rx_started && rx_run && rx_through) begin
      rx_valid <= 1'b1;
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end else if (rx_started || rx_noise) begin
      rx_valid <= 1'($urandom);
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end else begin
      rx_valid <= 1'b0;
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
    end

    // cascade input, aligned so that a beat meets the sum of its sample
    valid = 0;
    if (casc_kind == CASCADE_ANY)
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
  bit     port_pending    = 0;
  bit     port_armed      = 1;
  bit     last_ack        = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (trace_csr)
      $display("csr %0d (clk %0d): rst_n %b req %b we %b addr %h wdata %h ack %b rdata %h",
               cfg_cycle, cycle, cfg_rst_n, csr_req, csr_we, csr_addr, csr_wdata, csr_ack, csr_rdata);
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_cycle = cfg_cycle;
      port_pending = 0;
      port_armed = 1;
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
    if (csr_req !== 1'b1)
      port_armed = 1;
    else if (port_armed && cfg_rst_n === 1'b1 && csr_ack !== 1'b1)
      port_pending = 1;
  end

  // One access: raise the request, wait for the acknowledge, lower the
  // request. A configuration reset abandons the access.
  // immediate: the caller is already at a cfg_clk edge
  task automatic csr_access(bit write, logic [9:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit acked,
                            input bit immediate = 0);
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
      message = model.register_read(address, read_data, start, ack_cycle);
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
    wait_cycles(48);
    rst_request = 0;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    model.configuration_reset();
    wait_ready();
    wait_cycles(CROSSING_MARGIN + 16);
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
      wait_cycles(CROSSING_MARGIN + 16);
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
    int      sort_cycles;
    int      measured;
    longint  complete;
    int      chirps;

    chirps = 5;
    void'($value$plusargs("chirps=%d", chirps));
    cycle_limit = 40000 + chirps * 4000;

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
    $display("FIGURE sort_cycles %0d", measured);

    wait_cycles(200);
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

  task automatic test_tables();
    record_t     records[$];
    record_t     rest[$];
    int          sort_cycles;
    longint      complete;
    logic [31:0] value;
    int          sizes[3];
    int          measured;

    cycle_limit = 90000;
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
    strobe();
    wait_cycles(100);

    // A table that ends in the cycle in which a strobe would first find the
    // full table's set waiting is not timed either, because the sorter still
    // counts as busy in that cycle.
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
    strobe();
    wait_cycles(100);
    $display("tables ending as a set first waits: %0d", model.tables_at_sort_end);
    if (model.tables_at_sort_end == 0)
      bench_error("no table ended in the cycle in which a strobe first finds the set waiting");

    check_registers();
    for (int counter = 0; counter < COUNTERS; counter++)
      csr_write(ADDR_COUNTER_BASE + 10'(counter), $urandom);
    check_registers();
  endtask

  // Waits until the stream has that many records left, one of them on the bus.
  task automatic wait_until_accepting(int left);
    longint limit;
    limit = cycle + 1000;
    while (stream_data.size() > left && cycle < limit)
      @(tick);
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

    cycle_limit = 30000;
    unused = '{10'h007, 10'h00F, 10'h016, 10'h01F, 10'h200, 10'h3FF};

    // during the core's power-up reset the configuration side answers
    rst_request = 1;
    cfg_rst_n = 1'b0;
    wait_cycles(20);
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
  endtask

  // ==========================================================================
  // Test: core reset alone, in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    record_t     records[$];
    int          sort_cycles;
    logic [31:0] value;
    bit          acked;

    cycle_limit = 40000;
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
    wait_cycles(CROSSING_MARGIN + 16);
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
    bit          acked;

    cycle_limit = 60000;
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
  endtask

  // Called at a cfg_clk edge; returns 1 ns after the edge that ends it.
  task automatic cfg_reset(int length);
    #1;
    cfg_abandon = 1;
    cfg_rst_n = 1'b0;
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
    #1;
    void'($urandom(seed));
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
      default:         bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    $display("%s: %0d cycles, %0d records, %0d strobes switched, %0d found no set, %0d values limited",
             test_name, cycle, records_accepted, model.strobes_switched, model.strobes_not_ready,
             model.saturated_values);
    finish_run();
  end

endmodule
