// ============================================================================
// echo_slice.sv
// Echo synthesizer slice, top level
// ============================================================================

module echo_slice
  import echo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // sample input
  input  logic         rx_valid,
  input  logic [15:0]  rx_i,
  input  logic [15:0]  rx_q,

  // cascade
  input  logic         casc_in_valid,
  input  logic [255:0] casc_in_data,
  output logic         casc_out_valid,
  output logic [255:0] casc_out_data,

  // scatterer stream and chirp strobe
  input  logic         scat_valid,
  input  logic         scat_last,
  input  logic [63:0]  scat_data,
  output logic         scat_ready,
  input  logic         chirp_strobe,

  // register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Reset and initialization
  // ==========================================================================

  logic       core_rst;
  logic       core_rst_next;
  logic       init_busy;
  logic [7:0] init_addr;

  core_reset u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .core_rst_next (core_rst_next),
    .init_busy     (init_busy),
    .init_addr     (init_addr)
  );

  // ==========================================================================
  // Register port and core registers
  // ==========================================================================

  logic                 ctrl_enable;
  logic                 ctrl_head;
  logic                 cfg_in_reset;
  logic [CHANNELS-1:0]  chan_en;
  logic                 empty_cmd;
  logic                 drop_event;
  logic                 overflow_event;
  logic                 incomplete_event;
  logic                 not_ready_event;
  logic                 replaced_event;
  logic [4:0]           sat_count;
  logic                 set_waiting;
  logic                 sort_busy;
  logic [LANE_BITS-1:0] active_count;
  logic [8:0]           last_count;
  logic [11:0]          sort_cycles;

  csr_port u_csr_port (
    .clk              (clk),
    .core_rst         (core_rst),
    .init_busy        (init_busy),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .ctrl_enable      (ctrl_enable),
    .ctrl_head        (ctrl_head),
    .cfg_in_reset     (cfg_in_reset),
    .chan_en          (chan_en),
    .empty_cmd        (empty_cmd),
    .drop_event       (drop_event),
    .overflow_event   (overflow_event),
    .incomplete_event (incomplete_event),
    .not_ready_event  (not_ready_event),
    .replaced_event   (replaced_event),
    .sat_count        (sat_count),
    .set_waiting      (set_waiting),
    .sort_busy        (sort_busy),
    .active_count     (active_count),
    .last_count       (last_count),
    .sort_cycles      (sort_cycles)
  );

  // ==========================================================================
  // Sample input and delay line
  // ==========================================================================

  logic [2:0]             word_cycle;
  logic                   cadence_on;
  logic [127:0]           word_data;
  logic [127:0]           rd_data0;
  logic [127:0]           rd_data1;
  logic [LANES-1:0][7:0]  lane_word_offset;

  sample_in u_sample_in (
    .clk           (clk),
    .core_rst      (core_rst),
    .init_busy     (init_busy),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .ctrl_head     (ctrl_head),
    .casc_in_valid (casc_in_valid),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .word_cycle    (word_cycle),
    .cadence_on    (cadence_on),
    .word_data     (word_data)
  );

  delay_line u_delay_line (
    .clk              (clk),
    .core_rst         (core_rst),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .scan_en          (scan_en),
    .word_cycle       (word_cycle),
    .cadence_on       (cadence_on),
    .word_data        (word_data),
    .lane_word_offset (lane_word_offset),
    .rd_data0         (rd_data0),
    .rd_data1         (rd_data1)
  );

  // ==========================================================================
  // Table path: ingest, sort, top-K queue, allocation
  // ==========================================================================

  logic                      strobe;
  logic                      table_ready;
  logic [8:0]                table_count;
  logic                      table_take;
  logic                      table_release;
  logic                      table_end;
  logic                      table_rd_en;
  logic [7:0]                table_rd_addr;
  logic [63:0]               table_rd_data;
  logic                      sel_valid;
  logic [63:0]               sel_record;
  logic                      sel_start;
  logic                      sel_done;
  logic [LANES-1:0][63:0]    queue_record;
  logic [LANE_BITS-1:0]      queue_count;
  logic                      queue_done;
  logic                      set_loaded;
  logic [LANES-1:0]          set_valid;
  logic [LANES-1:0][63:0]    set_record;
  logic                      tap_switch;

  scatter_ingest u_scatter_ingest (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_next    (core_rst_next),
    .init_busy        (init_busy),
    .cfg_in_reset     (cfg_in_reset),
    .scan_en          (scan_en),
    .scat_valid       (scat_valid),
    .scat_last        (scat_last),
    .scat_data        (scat_data),
    .scat_ready       (scat_ready),
    .chirp_strobe     (chirp_strobe),
    .strobe           (strobe),
    .table_ready      (table_ready),
    .table_count      (table_count),
    .table_take       (table_take),
    .table_release    (table_release),
    .table_end        (table_end),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .overflow_event   (overflow_event),
    .incomplete_event (incomplete_event),
    .last_count       (last_count)
  );

  range_sort u_range_sort (
    .clk           (clk),
    .core_rst      (core_rst),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .scan_en       (scan_en),
    .table_ready   (table_ready),
    .table_count   (table_count),
    .table_take    (table_take),
    .table_release (table_release),
    .table_end     (table_end),
    .table_rd_en   (table_rd_en),
    .table_rd_addr (table_rd_addr),
    .table_rd_data (table_rd_data),
    .sel_valid     (sel_valid),
    .sel_record    (sel_record),
    .sel_start     (sel_start),
    .sel_done      (sel_done),
    .set_loaded    (set_loaded),
    .sort_busy     (sort_busy),
    .sort_cycles   (sort_cycles)
  );

  topk_queue u_topk_queue (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .chan_en      (chan_en),
    .sel_valid    (sel_valid),
    .sel_record   (sel_record),
    .sel_start    (sel_start),
    .sel_done     (sel_done),
    .queue_record (queue_record),
    .queue_count  (queue_count),
    .queue_done   (queue_done),
    .drop_event   (drop_event)
  );

  tap_alloc u_tap_alloc (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .word_cycle      (word_cycle),
    .cadence_on      (cadence_on),
    .strobe          (strobe),
    .queue_record    (queue_record),
    .queue_count     (queue_count),
    .queue_done      (queue_done),
    .empty_cmd       (empty_cmd),
    .set_valid       (set_valid),
    .set_record      (set_record),
    .tap_switch      (tap_switch),
    .set_loaded      (set_loaded),
    .set_waiting     (set_waiting),
    .active_count    (active_count),
    .not_ready_event (not_ready_event),
    .replaced_event  (replaced_event)
  );

  // ==========================================================================
  // Lanes and channel network
  // ==========================================================================

  logic [LANES-1:0][15:0] lane_out;
  logic [LANES-1:0][2:0]  lane_channel;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(.INDEX(l)) u_lane (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .word_cycle   (word_cycle),
      .cadence_on   (cadence_on),
      .rd_data      ((l % 2 == 0) ? rd_data0 : rd_data1),
      .ctrl_enable  (ctrl_enable),
      .tap_switch   (tap_switch),
      .set_valid    (set_valid[l]),
      .set_record   (set_record[l]),
      .word_offset  (lane_word_offset[l]),
      .lane_out     (lane_out[l]),
      .lane_channel (lane_channel[l])
    );
  end

  channel_network u_channel_network (
    .clk            (clk),
    .core_rst       (core_rst),
    .init_busy      (init_busy),
    .scan_en        (scan_en),
    .word_cycle     (word_cycle),
    .cadence_on     (cadence_on),
    .ctrl_head      (ctrl_head),
    .lane_out       (lane_out),
    .lane_channel   (lane_channel),
    .casc_in_valid  (casc_in_valid),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_data  (casc_out_data),
    .sat_count      (sat_count)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Tied low until the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
