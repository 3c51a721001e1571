// ============================================================================
// topk_queue.sv
// Queue of the strongest records, sorted by gain
// ============================================================================

module topk_queue
  import echo_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic [CHANNELS-1:0]    chan_en,
  input  logic                   sel_valid,
  input  logic [63:0]            sel_record,
  input  logic                   sel_start,
  input  logic                   sel_done,
  output logic [LANES-1:0][63:0] queue_record,
  output logic [LANE_BITS-1:0]   queue_count,
  output logic                   queue_done,
  output logic                   drop_event
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic                 in_valid;
  logic                 in_enabled;
  logic [62:0]          in_record;
  logic [GAIN_BITS-1:0] in_gain;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid   <= 1'b0;
      in_enabled <= 1'b0;
      queue_done <= 1'b0;
    end else begin
      in_valid   <= sel_valid;
      in_enabled <= chan_en[record_channel(sel_record)];
      queue_done <= sel_done;
    end
  end

  // Bit 63 is reserved and is not kept.
  always_ff @(posedge clk) begin
    if (sel_valid) begin
      in_record <= sel_record[62:0];
      in_gain   <= record_gain(sel_record);
    end
  end

  // ==========================================================================
  // Compare and insert
  // ==========================================================================

  logic [LANES-1:0]                 entry_valid;
  logic [LANES-1:0][62:0]           entry_record;
  logic [LANES-1:0][GAIN_BITS-1:0]  entry_gain;
  logic [LANES-1:0]                 beat;
  logic [LANES-1:0]                 load;
  logic [LANES-1:0]                 entry_clock;
  logic                             insert;

  // The entries are sorted, so beat is 0 for the leading entries and 1 from
  // the insert position on. A record of equal gain does not beat an entry,
  // which keeps the earlier record ahead.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat[i] = !entry_valid[i] || (in_gain > entry_gain[i]);
    end
  end

  assign insert = in_valid & in_enabled & beat[LANES-1];
  assign load   = {LANES{insert}} & beat;

  for (genvar i = 0; i < LANES; i++) begin : g_entry
    logic [62:0]          stored_record;
    logic [GAIN_BITS-1:0] stored_gain;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .reset       (core_rst),
      .gclk        (entry_clock[i])
    );

    if (i == 0) begin : g_head
      always_ff @(posedge entry_clock[i]) begin
        stored_record <= in_record;
        stored_gain   <= in_gain;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clock[i]) begin
        if (beat[i-1]) begin
          stored_record <= entry_record[i-1];
          stored_gain   <= entry_gain[i-1];
        end else begin
          stored_record <= in_record;
          stored_gain   <= in_gain;
        end
      end
    end

    assign entry_record[i] = stored_record;
    assign entry_gain[i]   = stored_gain;
  end

  // entry valid bits
  always_ff @(posedge clk) begin
    if (core_rst || sel_start) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[LANES-2:0], 1'b1};
    end
  end

  // ==========================================================================
  // Drops
  // ==========================================================================

  // A full queue either rejects the record or evicts its last entry, and a
  // record of a disabled channel is dropped, so each record drops at most one.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= in_valid & (~in_enabled | entry_valid[LANES-1]);
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < LANES; i++) begin
      queue_record[i] = {1'b0, entry_record[i]};
      queue_count     = queue_count + LANE_BITS'(entry_valid[i]);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(sel_start && (sel_valid || in_valid)));

  for (genvar i = 1; i < LANES; i++) begin : g_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      !entry_valid[i] || (entry_valid[i-1] && entry_gain[i-1] >= entry_gain[i]));
  end

endmodule
