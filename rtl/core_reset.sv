// ============================================================================
// core_reset.sv
// Core reset synchronizer and memory initialization sequencer
// ============================================================================

module core_reset (
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Unused, because nine registers do not justify a clock gate.
  input  logic       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       core_rst,
  output logic       core_rst_next,
  output logic       init_busy,
  output logic [7:0] init_addr
);

  logic rst_n_sync;
  logic init_pending;

  // reset synchronizer
  sync_bit u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // A third stage drives core_rst, so that core_rst_next is the value that
  // core_rst takes at the next edge. Ports that must refuse every transfer
  // while the logic behind them is in reset clear their ready from it, so
  // that ready is already 0 in the first cycle of the reset (interface,
  // section 4.2). The reset acts at the third clock edge that samples rst_n
  // low, and ends at the third that samples it high.
  assign core_rst_next = ~rst_n_sync;

  always_ff @(posedge clk) begin
    core_rst <= core_rst_next;
  end

  // initialization counter
  always_ff @(posedge clk) begin
    if (core_rst) begin
      init_pending <= 1'b1;
      init_addr    <= 8'd0;
    end
    else if (init_pending) begin
      init_pending <= (init_addr != 8'd255);
      init_addr    <= init_addr + 8'd1;
    end
  end

  // The pending flag is already set during the reset, so it is masked there
  // to start the 256 cycles in the first cycle after core_rst falls.
  assign init_busy = init_pending & ~core_rst;

endmodule
