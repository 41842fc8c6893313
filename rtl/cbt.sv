// Rutland-CBT coherent bottom tracker, top level

// The lane count can also be set by define, so that a testbench can build the 4- and 12-lane blocks
`ifndef CBT_LANES
`define CBT_LANES 8
`endif

module cbt #(
  parameter int LANES = `CBT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  output logic        disp_valid,
  output logic [31:0] disp_data,
  output logic [1:0]  disp_beam,
  output logic        disp_fault,
  input  logic        disp_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int SLOTS = LANES / 4;

  // Resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic handshake_rst_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic handshake_rst_early_n;
  logic port_rst_early_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic port_rst_n;

  // Writer
  logic        wr_valid;
  logic        wr_buffer;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic        window_done;
  logic        window_drop;

  // Sequencer
  logic               wr_buffer_next;
  logic               search_due;
  logic               resume;
  logic               post_busy;
  logic               cfg_copy;
  logic [1:0]         rd_valid;
  logic [10:0]        rd_addr0;
  logic [10:0]        rd_addr1;
  logic               current_is_1;
  logic               tag_ld_cur;
  logic               tag_ld_prev;
  logic               tag_prev_from_cur;
  logic               tag_acc_en;
  logic               tag_acc_first;
  logic               tag_acc_last;
  logic               tag_short;
  logic [1:0]         tag_cur_bank;
  logic [1:0]         tag_prev_bank;
  logic               tag_cur_valid;
  logic               tag_prev_valid;
  logic               search_start;
  logic               lanes_on;
  logic               search_busy;
  logic               have_previous;
  logic               pending;

  // Banks and read mux
  logic [63:0] bank_data0 [4];
  logic [3:0]  bank_sel0;
  logic [63:0] bank_data1 [4];
  logic [3:0]  bank_sel1;
  logic [63:0] op_cur;
  logic [63:0] op_prev [SLOTS];
  logic        op_acc_en;
  logic        op_acc_first;
  logic        op_acc_last;
  logic        op_short;
  logic        results_valid;
  logic        results_short;

  // Lanes
  logic [LANES*26-1:0] result_i;
  logic [LANES*26-1:0] result_q;

  // Post-processing
  logic [3:0][25:0] peak_i;
  logic [3:0][25:0] peak_q;
  logic [3:0][25:0] bb_i;
  logic [3:0][25:0] bb_q;
  logic [3:0][5:0]  peak_lag;
  logic [3:0][15:0] fine_lag;
  logic [3:0][26:0] peak_mag;
  logic [3:0]       edge_fault;
  logic [3:0]       low_fault;
  logic             peak_done;
  logic             peak_busy;
  logic [3:0][15:0] peak_phase;
  logic [3:0][15:0] bb_phase;
  logic             phase_done;
  logic             phase_busy;
  logic             track_update;
  logic [11:0]      track_centre;
  logic             ping_done;
  logic             lost;
  logic [3:0][31:0] disp_result;
  logic             resolver_busy;

  // Configuration snapshot
  logic [10:0] cfg_start;
  logic [11:0] cfg_centre;
  logic [23:0] cfg_gain;
  logic [26:0] cfg_threshold;
  logic [9:0]  cfg_bb_lag;
  logic        cfg_track;

  // Register handshake
  logic        req_level;
  logic [7:0]  bundle_addr;
  logic        bundle_we;
  logic [31:0] bundle_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;

  assign scan_out = 8'd0;

  // Reset synchronisers
  // reg_rst_n is synchronised on assertion as well, once for each side of the handshake. The core side drives
  // the write enables and clock gates of registers that reg_rst_n leaves alone, and the port side the load of
  // the request bundle, so neither may change between the edges of its own clock.
  cbt_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_out_n   (core_rst_n)
  );

  cbt_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_handshake_reset (
    .clk         (clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (handshake_rst_early_n),
    .rst_out_n   (handshake_rst_n)
  );

  cbt_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_port_reset (
    .clk         (reg_clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (port_rst_early_n),
    .rst_out_n   (port_rst_n)
  );

  // Sample input
  cbt_echo_writer u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .wr_buffer_next (wr_buffer_next),
    .search_due     (search_due),
    .resume         (resume),
    .wr_valid       (wr_valid),
    .wr_buffer      (wr_buffer),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .window_done    (window_done),
    .window_drop    (window_drop)
  );

  // Sequencer
  cbt_search_seq #(
    .LANES (LANES)
  ) u_search_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .window_done       (window_done),
    .window_drop       (window_drop),
    .wr_buffer_next    (wr_buffer_next),
    .search_due        (search_due),
    .resume            (resume),
    .post_busy         (post_busy),
    .cfg_copy          (cfg_copy),
    .cfg_start         (cfg_start),
    .cfg_centre        (cfg_centre),
    .cfg_bb_lag        (cfg_bb_lag),
    .rd_valid          (rd_valid),
    .rd_addr0          (rd_addr0),
    .rd_addr1          (rd_addr1),
    .current_is_1      (current_is_1),
    .tag_ld_cur        (tag_ld_cur),
    .tag_ld_prev       (tag_ld_prev),
    .tag_prev_from_cur (tag_prev_from_cur),
    .tag_acc_en        (tag_acc_en),
    .tag_acc_first     (tag_acc_first),
    .tag_acc_last      (tag_acc_last),
    .tag_short         (tag_short),
    .tag_cur_bank      (tag_cur_bank),
    .tag_prev_bank     (tag_prev_bank),
    .tag_cur_valid     (tag_cur_valid),
    .tag_prev_valid    (tag_prev_valid),
    .search_start      (search_start),
    .lanes_on          (lanes_on),
    .busy              (search_busy),
    .have_previous     (have_previous),
    .pending           (pending)
  );

  // Buffer 0 banks
  cbt_bank #(
    .BUFFER (1'b0),
    .BANK   (2'd0)
  ) u_bank_0_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[0]),
    .rd_addr  (rd_addr0),
    .rd_data  (bank_data0[0]),
    .rd_sel   (bank_sel0[0])
  );

  cbt_bank #(
    .BUFFER (1'b0),
    .BANK   (2'd1)
  ) u_bank_0_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[0]),
    .rd_addr  (rd_addr0),
    .rd_data  (bank_data0[1]),
    .rd_sel   (bank_sel0[1])
  );

  cbt_bank #(
    .BUFFER (1'b0),
    .BANK   (2'd2)
  ) u_bank_0_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[0]),
    .rd_addr  (rd_addr0),
    .rd_data  (bank_data0[2]),
    .rd_sel   (bank_sel0[2])
  );

  cbt_bank #(
    .BUFFER (1'b0),
    .BANK   (2'd3)
  ) u_bank_0_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[0]),
    .rd_addr  (rd_addr0),
    .rd_data  (bank_data0[3]),
    .rd_sel   (bank_sel0[3])
  );

  // Buffer 1 banks
  cbt_bank #(
    .BUFFER (1'b1),
    .BANK   (2'd0)
  ) u_bank_1_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[1]),
    .rd_addr  (rd_addr1),
    .rd_data  (bank_data1[0]),
    .rd_sel   (bank_sel1[0])
  );

  cbt_bank #(
    .BUFFER (1'b1),
    .BANK   (2'd1)
  ) u_bank_1_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[1]),
    .rd_addr  (rd_addr1),
    .rd_data  (bank_data1[1]),
    .rd_sel   (bank_sel1[1])
  );

  cbt_bank #(
    .BUFFER (1'b1),
    .BANK   (2'd2)
  ) u_bank_1_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[1]),
    .rd_addr  (rd_addr1),
    .rd_data  (bank_data1[2]),
    .rd_sel   (bank_sel1[2])
  );

  cbt_bank #(
    .BUFFER (1'b1),
    .BANK   (2'd3)
  ) u_bank_1_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_buffer (wr_buffer),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid[1]),
    .rd_addr  (rd_addr1),
    .rd_data  (bank_data1[3]),
    .rd_sel   (bank_sel1[3])
  );

  // Read mux
  cbt_read_mux #(
    .LANES (LANES)
  ) u_read_mux (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_data0        (bank_data0),
    .bank_sel0         (bank_sel0),
    .bank_data1        (bank_data1),
    .bank_sel1         (bank_sel1),
    .current_is_1      (current_is_1),
    .tag_ld_cur        (tag_ld_cur),
    .tag_ld_prev       (tag_ld_prev),
    .tag_prev_from_cur (tag_prev_from_cur),
    .tag_acc_en        (tag_acc_en),
    .tag_acc_first     (tag_acc_first),
    .tag_acc_last      (tag_acc_last),
    .tag_short         (tag_short),
    .tag_cur_bank      (tag_cur_bank),
    .tag_prev_bank     (tag_prev_bank),
    .tag_cur_valid     (tag_cur_valid),
    .tag_prev_valid    (tag_prev_valid),
    .op_cur            (op_cur),
    .op_prev           (op_prev),
    .op_acc_en         (op_acc_en),
    .op_acc_first      (op_acc_first),
    .op_acc_last       (op_acc_last),
    .op_short          (op_short),
    .results_valid     (results_valid),
    .results_short     (results_short)
  );

  // Lanes, index slot*4 + beam
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beam = 0; beam < 4; beam++) begin : g_beam
      cbt_lane #(
        .SLOT  (slot),
        .SLOTS (SLOTS)
      ) u_lane (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .lanes_on  (lanes_on),
        .cur       (op_cur[16*beam +: 16]),
        .prev      (op_prev[SLOTS-1-slot][16*beam +: 16]),
        .acc_en    (op_acc_en),
        .acc_first (op_acc_first),
        .acc_last  (op_acc_last),
        .short     (op_short),
        .result_i  (result_i[26*(4*slot+beam) +: 26]),
        .result_q  (result_q[26*(4*slot+beam) +: 26])
      );
    end
  end

  // Post-processing
  cbt_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .search_start  (search_start),
    .results_valid (results_valid),
    .results_short (results_short),
    .result_i      (result_i),
    .result_q      (result_q),
    .cfg_threshold (cfg_threshold),
    .peak_i        (peak_i),
    .peak_q        (peak_q),
    .bb_i          (bb_i),
    .bb_q          (bb_q),
    .peak_lag      (peak_lag),
    .fine_lag      (fine_lag),
    .peak_mag      (peak_mag),
    .edge_fault    (edge_fault),
    .low_fault     (low_fault),
    .done          (peak_done),
    .busy          (peak_busy)
  );

  cbt_phase u_phase (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (peak_done),
    .peak_i     (peak_i),
    .peak_q     (peak_q),
    .bb_i       (bb_i),
    .bb_q       (bb_q),
    .peak_phase (peak_phase),
    .bb_phase   (bb_phase),
    .done       (phase_done),
    .busy       (phase_busy)
  );

  cbt_resolver u_resolver (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (phase_done),
    .peak_phase   (peak_phase),
    .bb_phase     (bb_phase),
    .fine_lag     (fine_lag),
    .peak_mag     (peak_mag),
    .peak_lag     (peak_lag),
    .edge_fault   (edge_fault),
    .low_fault    (low_fault),
    .cfg_gain     (cfg_gain),
    .cfg_centre   (cfg_centre),
    .cfg_track    (cfg_track),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_beam    (disp_beam),
    .disp_fault   (disp_fault),
    .disp_ready   (disp_ready),
    .track_update (track_update),
    .track_centre (track_centre),
    .ping_done    (ping_done),
    .lost         (lost),
    .disp_result  (disp_result),
    .busy         (resolver_busy)
  );

  // Register file and port
  cbt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_early_n     (core_rst_early_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .bundle_addr     (bundle_addr),
    .bundle_we       (bundle_we),
    .bundle_wdata    (bundle_wdata),
    .ack_level       (ack_level),
    .rdata_hold      (rdata_hold),
    .cfg_copy        (cfg_copy),
    .search_busy     (search_busy),
    .pending         (pending),
    .have_previous   (have_previous),
    .current_is_1    (current_is_1),
    .window_drop     (window_drop),
    .peak_busy       (peak_busy),
    .peak_done       (peak_done),
    .phase_busy      (phase_busy),
    .phase_done      (phase_done),
    .resolver_busy   (resolver_busy),
    .post_busy       (post_busy),
    .fine_lag        (fine_lag),
    .edge_fault      (edge_fault),
    .low_fault       (low_fault),
    .peak_mag        (peak_mag),
    .peak_phase      (peak_phase),
    .bb_phase        (bb_phase),
    .disp_result     (disp_result),
    .track_update    (track_update),
    .track_centre    (track_centre),
    .lost            (lost),
    .ping_done       (ping_done),
    .cfg_start       (cfg_start),
    .cfg_centre      (cfg_centre),
    .cfg_gain        (cfg_gain),
    .cfg_threshold   (cfg_threshold),
    .cfg_bb_lag      (cfg_bb_lag),
    .cfg_track       (cfg_track)
  );

  cbt_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (port_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .req_level    (req_level),
    .bundle_addr  (bundle_addr),
    .bundle_we    (bundle_we),
    .bundle_wdata (bundle_wdata),
    .ack_level    (ack_level),
    .rdata_hold   (rdata_hold)
  );

endmodule
