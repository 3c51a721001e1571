// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          casc_out_valid;
  wire  [255:0] casc_out_data;
  wire          scat_ready;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  echo_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .rx_valid       (1'b0),
    .rx_i           (16'd0),
    .rx_q           (16'd0),
    .casc_in_valid  (1'b0),
    .casc_in_data   (256'd0),
    .casc_out_valid (casc_out_valid),
    .casc_out_data  (casc_out_data),
    .scat_valid     (1'b0),
    .scat_last      (1'b0),
    .scat_data      (64'd0),
    .scat_ready     (scat_ready),
    .chirp_strobe   (1'b0),
    .csr_req        (1'b0),
    .csr_we         (1'b0),
    .csr_addr       (10'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at 100 MHz
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  // Chains from the layout
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        $fatal(1, "no +length%0d or +parity%0d given", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Patterns
  // Each chain gets its own pseudo-random stream, so that a chain that shows
  // another chain's bits fails even when both have the same length.
  bit stream [CHAINS][$];

  function automatic void fill_streams(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain].push_back(state[31]);
      end
    end
  endfunction

  // Shift and compare
  // The output seen before rising edge k is the bit that entered at edge
  // k - length, inverted once for each inverting stage.
  int compared [CHAINS];
  int differing [CHAINS];
  string first_difference [CHAINS];

  initial begin
    int cycles;
    bit expected;
    int failed;

    #1;
    cycles = longest + CHECKED_BITS;
    fill_streams(cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (differing[chain] == 0) begin
              first_difference[chain] = $sformatf("cycle %0d expected %b got %b", cycle, expected, scan_out[chain]);
            end
            differing[chain]++;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differing[chain] == 0 && compared[chain] >= CHECKED_BITS) begin
        $display("PASS chain %2d  length %4d  parity %0d  %0d bits compared", chain, length[chain],
                 parity[chain], compared[chain]);
      end else begin
        $display("FAIL chain %2d  length %4d  parity %0d  %0d of %0d bits differ, first at %s", chain,
                 length[chain], parity[chain], differing[chain], compared[chain], first_difference[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
