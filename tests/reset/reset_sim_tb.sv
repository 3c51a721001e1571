// ============================================================================
// reset_sim_tb.sv
// Four-state reset of the netlist from unknown registers
// ============================================================================

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CLK_HALF         = 0.4705;
  localparam real CFG_HALF         = 5.0;
  localparam int  RESET_CYCLES     = 64;
  localparam int  CFG_RESET_CYCLES = 6;
  localparam int  RUN_CYCLES       = 400;

  // The core reset acts within four cycles of its fall and the configuration
  // reset within three, so outputs are judged from the cycle after that.
  localparam int  CORE_ACTS        = 5;
  localparam int  CFG_ACTS         = 4;

  // Ports
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  wire  [15:0]  scan_out;
  wire          casc_out_valid;
  wire  [255:0] casc_out_data;
  wire          scat_ready;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  echo_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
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
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // Resets and control outputs
  // Both resets are low from the start, while every register is unknown, and
  // rise at a falling edge of their own clock. Outputs are sampled at the
  // falling edges too.
  localparam int CONTROLS = 3;
  localparam string CONTROL_NAME [CONTROLS] = '{"scat_ready    ", "casc_out_valid", "csr_ack       "};

  int    core_cycle = 0;
  int    cfg_cycle = 0;
  int    released_at = -1;
  int    samples [CONTROLS];
  int    unknown [CONTROLS];
  string first_unknown [CONTROLS];
  int    unknown_before = 0;
  int    data_unknown = 0;
  int    rdata_unknown = 0;
  int    ready_rose = -1;

  function automatic void sample(int control, logic value, int cycle);
    samples[control]++;
    if ($isunknown(value)) begin
      if (unknown[control] == 0) first_unknown[control] = $sformatf("cycle %0d", cycle);
      unknown[control]++;
    end
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle < CORE_ACTS) begin
      if ($isunknown({scat_ready, casc_out_valid})) unknown_before++;
    end else begin
      sample(0, scat_ready, core_cycle);
      sample(1, casc_out_valid, core_cycle);
      if ($isunknown(casc_out_data)) data_unknown++;
      if (ready_rose < 0 && released_at >= 0 && scat_ready === 1'b1) ready_rose = core_cycle - released_at;
    end
    if (core_cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
      released_at = core_cycle;
    end
  end

  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (cfg_cycle >= CFG_ACTS) begin
      sample(2, csr_ack, cfg_cycle);
      if ($isunknown(csr_rdata)) rdata_unknown++;
    end
    if (cfg_cycle == CFG_RESET_CYCLES) cfg_rst_n = 1'b1;
  end

  // Verdict
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) count++;
    end
    return count;
  endfunction

  initial begin
    int failed;

    wait (released_at >= 0);
    repeat (RUN_CYCLES) @(negedge clk);

    failed = 0;
    for (int control = 0; control < CONTROLS; control++) begin
      if (samples[control] > 0 && unknown[control] == 0) begin
        $display("PASS %s  known in all %0d samples after the reset acted", CONTROL_NAME[control],
                 samples[control]);
      end else begin
        $display("FAIL %s  unknown in %0d of %0d samples, first at %s", CONTROL_NAME[control],
                 unknown[control], samples[control], first_unknown[control]);
        failed++;
      end
    end

    // A run whose control outputs are never unknown did not start from
    // unknown registers, and proves nothing.
    if (unknown_before > 0) begin
      $display("PASS start           control outputs unknown in %0d cycles before the reset acted", unknown_before);
    end else begin
      $display("FAIL start           control outputs known before the reset acted, so registers did not start unknown");
      failed++;
    end

    // Registers that the reset must clear, when the run names them
`ifdef RESET_SIM_ZERO
`include "reset_zero.svh"
`endif

    $display("INFO casc_out_data   unknown in %0d cycles after the reset acted, %0d of 256 bits at the end",
             data_unknown, unknown_bits(casc_out_data, 256));
    $display("INFO csr_rdata       unknown in %0d cfg_clk cycles after the reset acted, %0d of 32 bits at the end",
             rdata_unknown, unknown_bits({224'd0, csr_rdata}, 32));
    if (ready_rose >= 0) begin
      $display("INFO scat_ready rose %0d cycles after rst_n rose", ready_rose);
    end else begin
      $display("INFO scat_ready did not rise within %0d cycles after rst_n rose", RUN_CYCLES);
    end

    if (failed == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
      $error("%0d control outputs unknown after the reset acted", failed);
    end
    $finish;
  end

endmodule
