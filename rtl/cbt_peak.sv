// Correlation peak per beam with parabolic subsample fit.
// After each pass we walk the lane results one at a time (lane index = slot*4 + beam, so every beam sees its lags
// in increasing order) and keep, per beam, the largest magnitude, its lag, its complex sum and both neighbours.
// Once lag +31 has been seen we fit each beam in turn with a serial divider, and the short pass's sums are taken
// from the slot S-1 lanes whenever they arrive. done pulses when both are complete.
module cbt_peak #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   search_start,
  input  logic                   results_valid,
  input  logic                   results_short,
  input  logic [LANES*26-1:0]    result_i,
  input  logic [LANES*26-1:0]    result_q,
  input  logic [26:0]            cfg_threshold,
  output logic [3:0][25:0]       peak_i,
  output logic [3:0][25:0]       peak_q,
  output logic [3:0][25:0]       bb_i,
  output logic [3:0][25:0]       bb_q,
  output logic [3:0][5:0]        peak_lag,
  output logic [3:0][15:0]       fine_lag,
  output logic [3:0][26:0]       peak_mag,
  output logic [3:0]             edge_fault,
  output logic [3:0]             low_fault,
  output logic                   done,
  output logic                   busy
);

  localparam int SLOTS = LANES / 4;
  localparam int BB_BASE = (SLOTS - 1) * 4;
  localparam logic [3:0] LAST_INDEX = 4'(LANES - 1);
  localparam logic signed [6:0] FIRST_LAG = -7'sd32;
  localparam logic signed [6:0] LAST_LAG = 7'sd31;
  localparam logic signed [5:0] EDGE_LOW = -6'sd32;
  localparam logic signed [5:0] EDGE_HIGH = 6'sd31;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_PASS,
    LOAD,
    ABSOLUTE,
    SORT,
    TRIPLE,
    MAGNITUDE,
    COMPARE,
    TRACK,
    FIT_SETUP,
    FIT_HALF,
    FIT_CHECK,
    FIT_DIVIDE,
    FIT_STORE,
    WAIT_SHORT
  } state_t;

  state_t state;
  logic gclk;
  logic gate_enable;
  logic working;
  logic short_arrived;
  logic short_seen;

  logic signed [6:0] lag;
  logic [3:0] index;
  logic [1:0] beam;
  logic [1:0] fit_beam;
  logic [2:0] divide_step;

  logic [25:0] lane_i;
  logic [25:0] lane_q;
  logic [25:0] raw_i;
  logic [25:0] raw_q;
  logic [27:0] work_a;
  logic [27:0] work_b;
  logic [7:0] quotient;
  logic num_negative;

  logic [3:0][26:0] left_mag;
  logic [3:0][26:0] right_mag;
  logic [3:0][26:0] last_mag;
  logic [3:0] right_pending;

  logic [26:0] magnitude;
  logic [25:0] abs_i;
  logic [25:0] abs_q;
  logic [27:0] abs_num;
  // Bit 28 of the trial is zero whenever the subtraction does not borrow, so it is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] delta;
  logic new_best;
  logic replace;

  // Clock gate
  assign working = (state != IDLE) && (state != WAIT_PASS) && (state != WAIT_SHORT);
  assign gate_enable = search_start | results_valid | done | working;

  cbt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Lane select
  always_comb begin
    lane_i = '0;
    lane_q = '0;
    for (int k = 0; k < LANES; k++) begin
      if (index == 4'(k)) begin
        lane_i = result_i[26*k +: 26];
        lane_q = result_q[26*k +: 26];
      end
    end
  end

  // Element arithmetic
  assign beam = index[1:0];
  assign abs_i = raw_i[25] ? 26'(-raw_i) : raw_i;
  assign abs_q = raw_q[25] ? 26'(-raw_q) : raw_q;
  assign magnitude = work_a[26:0];
  assign new_best = (lag == FIRST_LAG) || (magnitude > peak_mag[beam]);

  // Fit arithmetic
  assign abs_num = work_a[27] ? 28'(-work_a) : work_a;
  assign trial = {1'b0, work_a, 1'b0} - {2'b00, work_b};
  assign delta = num_negative ? 9'(-{1'b0, quotient}) : {1'b0, quotient};

  assign short_arrived = busy & results_valid & results_short;

  // Broadband sums
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bb_i <= '0;
      bb_q <= '0;
    end else if (short_arrived) begin
      for (int b = 0; b < 4; b++) begin
        bb_i[b] <= result_i[26*(BB_BASE+b) +: 26];
        bb_q[b] <= result_q[26*(BB_BASE+b) +: 26];
      end
    end
  end

  // Control and datapath
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      short_seen <= 1'b0;
      lag <= FIRST_LAG;
      index <= '0;
      fit_beam <= '0;
      divide_step <= '0;
      raw_i <= '0;
      raw_q <= '0;
      work_a <= '0;
      work_b <= '0;
      quotient <= '0;
      num_negative <= 1'b0;
      replace <= 1'b0;
      peak_i <= '0;
      peak_q <= '0;
      peak_lag <= '0;
      peak_mag <= '0;
      fine_lag <= '0;
      edge_fault <= '0;
      low_fault <= '0;
      left_mag <= '0;
      right_mag <= '0;
      last_mag <= '0;
      right_pending <= '0;
    end else begin
      done <= 1'b0;

      if (short_arrived) begin
        short_seen <= 1'b1;
      end

      if (search_start) begin
        state <= WAIT_PASS;
        busy <= 1'b1;
        short_seen <= 1'b0;
        lag <= FIRST_LAG;
      end else begin
        unique case (state)
          IDLE: begin
          end

          WAIT_PASS: begin
            if (results_valid && !results_short) begin
              index <= '0;
              state <= LOAD;
            end
          end

          LOAD: begin
            raw_i <= lane_i;
            raw_q <= lane_q;
            state <= ABSOLUTE;
          end

          ABSOLUTE: begin
            work_a <= {2'b00, abs_i};
            work_b <= {2'b00, abs_q};
            state <= SORT;
          end

          SORT: begin
            if (work_a < work_b) begin
              work_a <= work_b;
              work_b <= work_a;
            end
            state <= TRIPLE;
          end

          TRIPLE: begin
            work_b <= work_b + {work_b[26:0], 1'b0};
            state <= MAGNITUDE;
          end

          MAGNITUDE: begin
            work_a <= work_a + {3'b000, work_b[27:3]};
            state <= COMPARE;
          end

          // The comparison gets its own cycle to keep it apart from the wide update fan-out.
          COMPARE: begin
            replace <= new_best;
            state <= TRACK;
          end

          // The 12-lane last pass also covers lags 32 and 33, which are dropped here.
          TRACK: begin
            if (lag <= LAST_LAG) begin
              if (replace) begin
                peak_mag[beam] <= magnitude;
                peak_lag[beam] <= lag[5:0];
                peak_i[beam] <= raw_i;
                peak_q[beam] <= raw_q;
                left_mag[beam] <= (lag == FIRST_LAG) ? '0 : last_mag[beam];
                right_mag[beam] <= '0;
                right_pending[beam] <= 1'b1;
              end else if (right_pending[beam]) begin
                right_mag[beam] <= magnitude;
                right_pending[beam] <= 1'b0;
              end
              last_mag[beam] <= magnitude;
            end

            if (beam == 2'd3) begin
              lag <= lag + 7'sd1;
            end

            if (index == LAST_INDEX) begin
              if (lag >= LAST_LAG) begin
                fit_beam <= '0;
                state <= FIT_SETUP;
              end else begin
                state <= WAIT_PASS;
              end
            end else begin
              index <= index + 4'd1;
              state <= LOAD;
            end
          end

          FIT_SETUP: begin
            work_a <= {1'b0, right_mag[fit_beam]} - {1'b0, left_mag[fit_beam]};
            work_b <= {peak_mag[fit_beam], 1'b0} - {1'b0, left_mag[fit_beam]};
            edge_fault[fit_beam] <= ($signed(peak_lag[fit_beam]) == EDGE_LOW) || ($signed(peak_lag[fit_beam]) == EDGE_HIGH);
            low_fault[fit_beam] <= peak_mag[fit_beam] < cfg_threshold;
            state <= FIT_HALF;
          end

          FIT_HALF: begin
            num_negative <= work_a[27];
            work_a <= abs_num;
            work_b <= work_b - {1'b0, right_mag[fit_beam]};
            state <= FIT_CHECK;
          end

          // |num|*256/den equals |num|*128/work_b, and a quotient of 128 or more is clamped to 128.
          FIT_CHECK: begin
            if (edge_fault[fit_beam] || (work_b == '0)) begin
              quotient <= '0;
              state <= FIT_STORE;
            end else if (work_a >= work_b) begin
              quotient <= 8'd128;
              state <= FIT_STORE;
            end else begin
              quotient <= '0;
              divide_step <= '0;
              state <= FIT_DIVIDE;
            end
          end

          FIT_DIVIDE: begin
            if (trial[29]) begin
              work_a <= {work_a[26:0], 1'b0};
              quotient <= {quotient[6:0], 1'b0};
            end else begin
              work_a <= trial[27:0];
              quotient <= {quotient[6:0], 1'b1};
            end
            divide_step <= divide_step + 3'd1;
            if (divide_step == 3'd6) begin
              state <= FIT_STORE;
            end
          end

          FIT_STORE: begin
            fine_lag[fit_beam] <= {{2{peak_lag[fit_beam][5]}}, peak_lag[fit_beam], 8'h00} + {{7{delta[8]}}, delta};
            fit_beam <= fit_beam + 2'd1;
            if (fit_beam != 2'd3) begin
              state <= FIT_SETUP;
            end else if (short_seen || short_arrived) begin
              done <= 1'b1;
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              state <= WAIT_SHORT;
            end
          end

          WAIT_SHORT: begin
            if (short_arrived) begin
              done <= 1'b1;
              busy <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
