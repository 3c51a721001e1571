// ============================================================================
// delay_line.sv
// Delay line replicas, slot sequencer and read registers
// ============================================================================

module delay_line
  import echo_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  init_busy,
  input  logic [7:0]            init_addr,
  input  logic                  scan_en,
  input  logic [2:0]            word_cycle,
  input  logic                  cadence_on,
  input  logic [127:0]          word_data,
  input  logic [LANES-1:0][7:0] lane_word_offset,
  output logic [127:0]          rd_data0,
  output logic [127:0]          rd_data1
);

  logic [7:0]        write_word;
  logic              write_slot;
  logic [127:0]      write_data;
  logic [2:0]        slot_index;
  logic [7:0][7:0]   lane_offset;
  logic [7:0]        lane_present;
  logic [1:0]        enable;
  logic [1:0]        write;
  logic [1:0][7:0]   address;
  logic [1:0]        read_slot;
  logic [1:0]        read_done;
  logic [1:0][127:0] rdata;
  logic [1:0][127:0] rd_data;

  // write pointer
  // Word cycle 7 only occurs with the cadence running.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_word <= 8'd0;
    end
    else if (word_cycle == 3'd7) begin
      write_word <= write_word + 8'd1;
    end
  end

  // write slot
  assign write_slot = cadence_on & (word_cycle == 3'd0);
  assign write_data = init_busy ? 128'd0 : word_data;

  // read slots
  // Lanes above LANES own no slot, so their slots leave the replica idle.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    if (l < LANES) begin : g_present
      assign lane_offset[l]  = lane_word_offset[l];
      assign lane_present[l] = 1'b1;
    end
    else begin : g_absent
      assign lane_offset[l]  = 8'd0;
      assign lane_present[l] = 1'b0;
    end
  end

  // Word cycles 1 to 4 give slot indices 0 to 3, and every other word cycle
  // sets bit 2.
  assign slot_index = word_cycle - 3'd1;

  // replica controls
  for (genvar r = 0; r < 2; r++) begin : g_port
    logic [2:0] lane;
    logic       read_clk;

    assign lane         = {slot_index[1:0], 1'(r)};
    assign read_slot[r] = cadence_on & ~slot_index[2] & lane_present[lane];
    assign enable[r]    = init_busy | write_slot | read_slot[r];
    assign write[r]     = init_busy | write_slot;

    // The lane offset goes to the macro within its own slot, because a lane
    // takes a new offset at the end of word cycle 0.
    always_comb begin
      if (init_busy) begin
        address[r] = init_addr;
      end
      else if (read_slot[r]) begin
        address[r] = write_word - lane_offset[lane];
      end
      else begin
        address[r] = write_word;
      end
    end

    // read register
    always_ff @(posedge clk) begin
      if (core_rst) begin
        read_done[r] <= 1'b0;
      end
      else begin
        read_done[r] <= read_slot[r];
      end
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[r]),
      .test_enable (scan_en),
      .reset       (core_rst),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rd_data[r] <= rdata[r];
    end
  end

  assign rd_data0 = rd_data[0];
  assign rd_data1 = rd_data[1];

  // replicas
  sram_256x128 u_replica0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0]),
    .addr   (address[0]),
    .wdata  (write_data),
    .rdata  (rdata[0])
  );

  sram_256x128 u_replica1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1]),
    .addr   (address[1]),
    .wdata  (write_data),
    .rdata  (rdata[1])
  );

endmodule
