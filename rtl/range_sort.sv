// ============================================================================
// range_sort.sv
// Counting sort of a scatterer table by range bin
// ============================================================================

module range_sort
  import echo_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        init_busy,
  input  logic [7:0]  init_addr,
  input  logic        scan_en,
  input  logic        table_ready,
  input  logic [8:0]  table_count,
  output logic        table_take,
  output logic        table_release,
  input  logic        table_end,
  output logic        table_rd_en,
  output logic [7:0]  table_rd_addr,
  input  logic [63:0] table_rd_data,
  output logic        sel_valid,
  output logic [63:0] sel_record,
  output logic        sel_start,
  output logic        sel_done,
  input  logic        set_loaded,
  output logic        sort_busy,
  output logic [11:0] sort_cycles
);

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    COUNT,
    PREFIX,
    PLACE,
    SELECT,
    FINISH
  } state_t;

  state_t     state;
  logic       phase;
  logic [8:0] index;
  logic [8:0] record_total;
  logic       awaiting_set;

  logic       sort_done;
  logic       sorter_idle;

  logic       record_pass;
  logic       record_left;
  logic       record_step;
  logic       pass_end;
  logic       prefix_end;
  logic       select_end;

  // Count and place passes take two cycles a record. In the even cycle the
  // table read of record index goes out and the counts word of record
  // index - 1 is read. In the odd cycle record index arrives and the counts
  // word of record index - 1 is written back, so a record in the same bin
  // reads the new word and needs no forwarding.
  assign record_pass = (state == COUNT) || (state == PLACE);
  assign record_left = index != record_total;
  assign record_step = index != 9'd0;
  assign pass_end    = record_pass && phase && !record_left;
  assign prefix_end  = (state == PREFIX) && phase && (index == 9'd255);
  assign select_end  = (state == SELECT) && (index == record_total - 9'd1);

  // The sort of a table ends in the first cycle in which its set waits
  // (set_loaded), or at once where that has passed. From that cycle on the
  // sorter counts as idle: it is not busy, and a table that ends then is
  // timed. FINISH still turns into IDLE at the next edge, where a waiting
  // table is taken as from IDLE.
  assign sort_done   = (state == FINISH) && (!awaiting_set || set_loaded);
  assign sorter_idle = (state == IDLE) || sort_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_ready) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= COUNT;
        end
        COUNT: begin
          if (pass_end) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (prefix_end) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          if (pass_end) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (select_end) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (sort_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pass counters
  always_ff @(posedge clk) begin
    if (core_rst || pass_end || prefix_end || select_end) begin
      phase <= 1'b0;
      index <= 9'd0;
    end else if (state == SELECT) begin
      index <= index + 9'd1;
    end else if (record_pass || state == PREFIX) begin
      phase <= ~phase;
      index <= index + 9'(phase);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_total <= 9'd0;
    end else if (state == IDLE && table_ready) begin
      record_total <= table_count;
    end
  end

  assign sort_busy = !sorter_idle;

  // ==========================================================================
  // Handshakes with the tables and the queue
  // ==========================================================================

  logic list_read;
  logic read_valid;
  logic read_last;
  logic select_last;

  assign list_read = state == SELECT;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_take    <= 1'b0;
      table_release <= 1'b0;
      sel_start     <= 1'b0;
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      sel_valid     <= 1'b0;
      select_last   <= 1'b0;
      sel_done      <= 1'b0;
      awaiting_set  <= 1'b0;
    end else begin
      table_take    <= (state == IDLE) && table_ready;
      table_release <= (state == PLACE) && phase && (index == record_total - 9'd1);
      sel_start     <= pass_end && (state == PLACE);
      read_valid    <= list_read;
      read_last     <= list_read && (index == record_total - 9'd1);
      sel_valid     <= read_valid;
      select_last   <= read_last;
      sel_done      <= sel_valid && select_last;

      if (sel_start) begin
        awaiting_set <= 1'b1;
      end else if (set_loaded) begin
        awaiting_set <= 1'b0;
      end
    end
  end

  assign table_rd_en   = record_pass && !phase && record_left;
  assign table_rd_addr = index[7:0];

  // ==========================================================================
  // Record and selection registers
  // ==========================================================================

  logic        record_capture;
  logic        record_clock;
  logic        select_clock;
  logic [63:0] current_record;
  logic [63:0] list_rdata;
  logic [7:0]  current_bin;

  assign record_capture = record_pass && phase && record_left;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_capture),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gclk        (record_clock)
  );

  always_ff @(posedge record_clock) begin
    current_record <= table_rd_data;
  end

  assign current_bin = record_bin(current_record);

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    sel_record <= list_rdata;
  end

  // ==========================================================================
  // Counts memory
  // ==========================================================================

  logic        counts_enable;
  logic        counts_write;
  logic [7:0]  counts_addr;
  logic [31:0] counts_wdata;
  // Only the low byte and the epoch bit of a counts word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] counts_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  count_value;
  logic [7:0]  prefix_sum;
  logic        counts_epoch;

  // Counts and pointers are kept modulo 256. Only a table of 256 records in
  // one bin wraps a count, and then every later bin is empty, so every start
  // pointer that a record uses is still exact.
  //
  // Each word carries the epoch of the table that wrote it, and a word of an
  // older table reads as zero. The prefix pass writes every word, so one bit
  // tells the tables apart and no pass clears the memory after a sort.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      counts_epoch <= 1'b0;
    end else if (state == TAKE) begin
      counts_epoch <= ~counts_epoch;
    end
  end

  assign count_value = (counts_rdata[8] == counts_epoch) ? counts_rdata[7:0] : 8'd0;

  always_comb begin
    counts_enable = 1'b0;
    counts_write  = 1'b0;
    counts_addr   = index[7:0];
    counts_wdata  = 32'd0;
    if (init_busy) begin
      counts_enable = 1'b1;
      counts_write  = 1'b1;
      counts_addr   = init_addr;
    end else if (record_pass) begin
      counts_enable = record_step;
      counts_write  = phase;
      counts_addr   = current_bin;
      counts_wdata  = {23'd0, counts_epoch, count_value + 8'd1};
    end else if (state == PREFIX) begin
      counts_enable = 1'b1;
      counts_write  = phase;
      counts_wdata  = {23'd0, counts_epoch, prefix_sum};
    end
  end

  // exclusive prefix sum
  logic prefix_clk;

  clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      ((state == TAKE) || (state == PREFIX && phase)),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gclk        (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    if (core_rst || state == TAKE) begin
      prefix_sum <= 8'd0;
    end else begin
      prefix_sum <= prefix_sum + count_value;
    end
  end

  sram_256x32 u_counts (
    .clk    (clk),
    .enable (counts_enable),
    .write  (counts_write),
    .addr   (counts_addr),
    .wdata  (counts_wdata),
    .rdata  (counts_rdata)
  );

  // ==========================================================================
  // List memory
  // ==========================================================================

  logic       list_enable;
  logic       list_write;
  logic [7:0] list_addr;

  // In the place pass the start pointer just read from the counts memory
  // addresses the list directly.
  always_comb begin
    list_enable = 1'b0;
    list_write  = 1'b0;
    list_addr   = index[7:0];
    if (state == PLACE) begin
      list_enable = phase && record_step;
      list_write  = 1'b1;
      list_addr   = count_value;
    end else if (list_read) begin
      list_enable = 1'b1;
    end
  end

  sram_256x64 u_list (
    .clk    (clk),
    .enable (list_enable),
    .write  (list_write),
    .addr   (list_addr),
    .wdata  (current_record),
    .rdata  (list_rdata)
  );

  // ==========================================================================
  // Sort time
  // ==========================================================================

  // A table is timed only when it ends with the sorter idle and no other table
  // waiting, so that the next set loaded from the queue is its own. Such a
  // sort takes at most 1,804 cycles, which eleven bits hold. A table that ends
  // in the cycle in which the previous timed table's set starts waiting starts
  // the timer in the same cycle in which that table's time is stored.
  logic        timing;
  logic        timer_start;
  logic [10:0] timer;
  logic [10:0] sort_time;

  assign timer_start = table_end && sorter_idle && !table_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      timing    <= 1'b0;
      timer     <= 11'd0;
      sort_time <= 11'd0;
    end else begin
      if (timing && set_loaded) begin
        sort_time <= timer;
      end
      if (timer_start) begin
        timing <= 1'b1;
        timer  <= 11'd1;
      end else if (timing) begin
        timer <= timer + 11'd1;
        if (set_loaded) begin
          timing <= 1'b0;
        end
      end
    end
  end

  assign sort_cycles = {1'b0, sort_time};

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !init_busy || state == IDLE);

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    state != IDLE || !table_ready || table_count != 9'd0);

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !timing || timer != 11'h7ff);

endmodule
