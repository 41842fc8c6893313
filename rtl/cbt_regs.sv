// Register file on clk, with the core side of the register handshake. An access fires once per request level,
// only while the core is out of reset, and answers with ack_level and rdata_hold. The configuration is copied
// into the snapshot at cfg_copy, and the per-beam results are copied at ping_done so that software always
// reads one complete ping.
module cbt_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             handshake_rst_n,
  input  logic             scan_en,
  input  logic             req_level,
  input  logic [7:0]       bundle_addr,
  input  logic             bundle_we,
  // Bits 31:27 are wider than every writable field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bundle_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             ack_level,
  output logic [31:0]      rdata_hold,
  input  logic             cfg_copy,
  input  logic             search_busy,
  input  logic             pending,
  input  logic             have_previous,
  input  logic             current_is_1,
  input  logic             window_drop,
  input  logic             peak_busy,
  input  logic             peak_done,
  input  logic             phase_busy,
  input  logic             phase_done,
  input  logic             resolver_busy,
  output logic             post_busy,
  input  logic [3:0][15:0] fine_lag,
  input  logic [3:0]       edge_fault,
  input  logic [3:0]       low_fault,
  input  logic [3:0][26:0] peak_mag,
  input  logic [3:0][15:0] peak_phase,
  input  logic [3:0][15:0] bb_phase,
  input  logic [3:0][31:0] disp_result,
  input  logic             track_update,
  input  logic [11:0]      track_centre,
  input  logic             lost,
  input  logic             ping_done,
  output logic [10:0]      cfg_start,
  output logic [11:0]      cfg_centre,
  output logic [23:0]      cfg_gain,
  output logic [26:0]      cfg_threshold,
  output logic [9:0]       cfg_bb_lag,
  output logic             cfg_track
);

  localparam int SLOTS = LANES / 4;
  localparam int PASSES = (64 + SLOTS - 1) / SLOTS;

  localparam logic [7:0] ADDR_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_WINDOW_START = 8'h02;
  localparam logic [7:0] ADDR_CENTRE = 8'h03;
  localparam logic [7:0] ADDR_GAIN = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_BB_LAG = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_CENTRE_USED = 8'h09;
  localparam logic [7:0] ADDR_CENTRE_TRACKED = 8'h0A;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_LOST_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_PING_COUNT = 8'h0D;
  localparam logic [5:0] GROUP_PEAK = 6'h04;
  localparam logic [5:0] GROUP_MAG = 6'h05;
  localparam logic [5:0] GROUP_PHASE = 6'h06;
  localparam logic [5:0] GROUP_DISP = 6'h07;

  localparam logic [23:0] GAIN_RESET = 24'h080000;

  logic        req_seen;
  logic        access;
  logic        hold_clk;
  logic        write;
  logic        write_control;
  logic        write_start;
  logic        write_centre;
  logic        write_gain;
  logic        write_threshold;
  logic        write_bb_lag;
  logic [9:0]  bb_lag_clamped;
  logic [31:0] read_value;
  logic [1:0]  beam;

  logic        config_clk;
  logic        track;
  logic [10:0] window_start;
  logic [11:0] centre;
  logic [23:0] gain;
  logic [26:0] threshold;
  logic [9:0]  bb_lag;
  logic        centre_written;
  logic [11:0] centre_used_next;
  logic [11:0] tracked;

  logic [15:0] drop_count;
  logic [15:0] lost_count;
  logic [15:0] ping_count;

  logic             result_clk;
  logic [11:0]      result_centre;
  logic [3:0][15:0] result_fine;
  logic [3:0]       result_edge;
  logic [3:0]       result_low;
  logic [3:0][26:0] result_mag;
  logic [3:0][15:0] result_peak_phase;
  logic [3:0][15:0] result_bb_phase;
  logic [3:0][31:0] result_disp;

  // Each unit's done pulse covers the cycle before the next unit's busy rises, so post_busy has no gap at the
  // peak-to-phase and phase-to-resolver handoffs.
  assign post_busy = peak_busy | peak_done | phase_busy | phase_done | resolver_busy;

  // Core side of the handshake
  cbt_sync u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // A request arriving during a core reset waits here until both reset phases are high again. The early phase
  // keeps an access off the edge at which the core reset asserts.
  assign access = req_seen & !ack_level & rst_early_n & rst_n;
  assign write = access & bundle_we;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // Read data hold
  // The gate opens on a new request alone. The core reset terms of access come from u_core_reset, and in test
  // mode straight from rst_n, so they are kept out of the enable and stay in the hold condition below.
  cbt_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (req_seen & !ack_level),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // No reset here. The core side of the handshake enters reset up to three reg_clk cycles before the port,
  // which can still take this value with an acknowledge it has already sampled.
  always_ff @(posedge hold_clk) begin
    if (access) begin
      rdata_hold <= bundle_we ? 32'd0 : read_value;
    end
  end

  // Write decode
  assign write_control = write & (bundle_addr == ADDR_CONTROL);
  assign write_start = write & (bundle_addr == ADDR_WINDOW_START);
  assign write_centre = write & (bundle_addr == ADDR_CENTRE);
  assign write_gain = write & (bundle_addr == ADDR_GAIN);
  assign write_threshold = write & (bundle_addr == ADDR_THRESHOLD);
  assign write_bb_lag = write & (bundle_addr == ADDR_BB_LAG);

  always_comb begin
    if (bundle_wdata[9:0] == 10'd0) begin
      bb_lag_clamped = 10'd1;
    end else if (bundle_wdata[9:0] > 10'd512) begin
      bb_lag_clamped = 10'd512;
    end else begin
      bb_lag_clamped = bundle_wdata[9:0];
    end
  end

  // Writable registers and snapshot
  // The gate is also open during core reset. A simulator that starts with the reset already low sees no reset
  // edge, and GAIN and BB_LAG must still come up with their non-zero reset values.
  cbt_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write | cfg_copy | !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  assign centre_used_next = centre_written ? centre : tracked;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= 1'b0;
      window_start <= 11'd0;
      centre <= 12'd0;
      gain <= GAIN_RESET;
      threshold <= 27'd0;
      bb_lag <= 10'd1;
      centre_written <= 1'b0;
      cfg_track <= 1'b0;
      cfg_start <= 11'd0;
      cfg_centre <= 12'd0;
      cfg_gain <= GAIN_RESET;
      cfg_threshold <= 27'd0;
      cfg_bb_lag <= 10'd1;
    end else begin
      if (write_control) begin
        track <= bundle_wdata[0];
      end
      if (write_start) begin
        window_start <= bundle_wdata[10:0];
      end
      if (write_centre) begin
        centre <= bundle_wdata[11:0];
      end
      if (write_gain) begin
        gain <= bundle_wdata[23:0];
      end
      if (write_threshold) begin
        threshold <= bundle_wdata[26:0];
      end
      if (write_bb_lag) begin
        bb_lag <= bb_lag_clamped;
      end

      // A CENTRE write in the copy cycle lands after the copy and counts for the next one.
      if (write_centre) begin
        centre_written <= 1'b1;
      end else if (cfg_copy) begin
        centre_written <= 1'b0;
      end

      if (cfg_copy) begin
        cfg_track <= track;
        cfg_start <= window_start;
        cfg_centre <= centre_used_next;
        cfg_gain <= gain;
        cfg_threshold <= threshold;
        cfg_bb_lag <= bb_lag;
      end
    end
  end

  // Tracked centre
  // A search only starts after the resolver is idle, so cfg_copy and track_update never meet. The copy is given
  // priority anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked <= 12'd0;
    end else if (cfg_copy) begin
      tracked <= centre_used_next;
    end else if (track_update & !centre_written & !write_centre) begin
      tracked <= track_centre;
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      lost_count <= 16'd0;
      ping_count <= 16'd0;
    end else begin
      // post_busy rises with the peak unit's start and may fall only at the resolver's end, when ping_done
      // pulses. The flow reads the RTL without assertions, so $past adds no register to the netlist.
      assert (post_busy || !$past(post_busy) || ping_done)
        else $error("post_busy fell without ping_done (peak_done %b, phase_done %b)", peak_done, phase_done);

      if (window_drop) begin
        drop_count <= drop_count + 16'd1;
      end
      if (lost) begin
        lost_count <= lost_count + 16'd1;
      end
      if (ping_done) begin
        ping_count <= ping_count + 16'd1;
      end
    end
  end

  // Results of the last ping
  // The peak unit's best magnitude moves during the next search, so every result is copied when the ping's
  // last word has been sent. The centre goes with them, because the fine lags are relative to it. The next
  // snapshot comes at least one edge after ping_done, so cfg_centre still holds this ping's centre here.
  cbt_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (ping_done),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_centre <= 12'd0;
      result_fine <= '0;
      result_edge <= '0;
      result_low <= '0;
      result_mag <= '0;
      result_peak_phase <= '0;
      result_bb_phase <= '0;
      result_disp <= '0;
    end else if (ping_done) begin
      result_centre <= cfg_centre;
      result_fine <= fine_lag;
      result_edge <= edge_fault;
      result_low <= low_fault;
      result_mag <= peak_mag;
      result_peak_phase <= peak_phase;
      result_bb_phase <= bb_phase;
      result_disp <= disp_result;
    end
  end

  // Read mux
  assign beam = bundle_addr[1:0];

  always_comb begin
    read_value = 32'd0;
    case (bundle_addr)
      ADDR_CAPABILITY: read_value = {16'd0, 8'(PASSES), 8'(LANES)};
      ADDR_CONTROL: read_value = {31'd0, track};
      ADDR_WINDOW_START: read_value = {21'd0, window_start};
      ADDR_CENTRE: read_value = {{20{centre[11]}}, centre};
      ADDR_GAIN: read_value = {8'd0, gain};
      ADDR_THRESHOLD: read_value = {5'd0, threshold};
      ADDR_BB_LAG: read_value = {22'd0, bb_lag};
      ADDR_STATUS: read_value = {27'd0, current_is_1, have_previous, pending, post_busy, search_busy};
      ADDR_CENTRE_USED: read_value = {{20{result_centre[11]}}, result_centre};
      ADDR_CENTRE_TRACKED: read_value = {{20{tracked[11]}}, tracked};
      ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDR_LOST_COUNT: read_value = {16'd0, lost_count};
      ADDR_PING_COUNT: read_value = {16'd0, ping_count};
      default: begin
        case (bundle_addr[7:2])
          GROUP_PEAK: read_value = {6'd0, result_low[beam], result_edge[beam], 8'd0, result_fine[beam]};
          GROUP_MAG: read_value = {5'd0, result_mag[beam]};
          GROUP_PHASE: read_value = {result_bb_phase[beam], result_peak_phase[beam]};
          GROUP_DISP: read_value = result_disp[beam];
          default: read_value = 32'd0;
        endcase
      end
    endcase
  end

endmodule
