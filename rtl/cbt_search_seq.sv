// Search sequencer. It tracks which buffer holds the current ping and starts a search once two consecutive
// windows are stored and the units behind the lanes are free. A search issues one read pair a cycle, first
// for the lag passes and then for the short broadband pass. The next read is worked out from the counters
// and loaded straight into the address and tag registers, so everything sent across the strip leaves a flop.
module cbt_search_seq #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               window_done,
  input  logic               window_drop,
  output logic               wr_buffer_next,
  output logic               search_due,
  output logic               resume,
  input  logic               post_busy,
  output logic               cfg_copy,
  input  logic [10:0]        cfg_start,
  input  logic signed [11:0] cfg_centre,
  input  logic [9:0]         cfg_bb_lag,
  output logic [1:0]         rd_valid,
  output logic [10:0]        rd_addr0,
  output logic [10:0]        rd_addr1,
  output logic               current_is_1,
  output logic               tag_ld_cur,
  output logic               tag_ld_prev,
  output logic               tag_prev_from_cur,
  output logic               tag_acc_en,
  output logic               tag_acc_first,
  output logic               tag_acc_last,
  output logic               tag_short,
  output logic [1:0]         tag_cur_bank,
  output logic [1:0]         tag_prev_bank,
  output logic               tag_cur_valid,
  output logic               tag_prev_valid,
  output logic               search_start,
  output logic               lanes_on,
  output logic               busy,
  output logic               have_previous,
  output logic               pending
);

  localparam int SLOTS = LANES / 4;
  localparam int PASSES = (64 + SLOTS - 1) / SLOTS;
  // The lanes stay clocked for eight cycles after the last read. The short-pass sums are in the result
  // registers seven cycles after it, and busy falls one cycle after the read mux strobes them.
  localparam int DRAIN_CYCLES = 8;
  localparam logic signed [10:0] FIRST_OFFSET = 11'(1 - SLOTS);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    LOAD,
    PASS,
    SHORT,
    DRAIN
  } mode_t;

  mode_t              mode;
  mode_t              mode_next;
  logic               cur;
  logic [5:0]         pass_index;
  logic [5:0]         pass_next;
  logic signed [10:0] offset;
  logic signed [10:0] offset_next;
  logic               second;
  logic               second_next;
  logic [2:0]         drain_count;
  logic [2:0]         drain_next;
  logic signed [13:0] cur_index;
  logic signed [13:0] cur_index_next;
  logic signed [13:0] prev_index;
  logic signed [13:0] prev_index_next;
  logic signed [13:0] prev_base;
  logic signed [13:0] prev_base_next;
  logic signed [13:0] start_ext;
  logic signed [13:0] first_prev;
  logic signed [13:0] short_prev;
  logic signed [13:0] next_base;
  logic               start_search;
  logic               in_pass;
  logic               in_short_a;
  logic               in_short_b;
  logic signed [13:0] cur_read_index;
  logic               cur_read_valid;
  logic               prev_read_valid;
  logic               acc_en_next;
  logic               acc_first_next;
  logic               acc_last_next;

  // Ping state
  assign start_search = (mode == IDLE) & pending & !post_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur <= 1'b1;
      have_previous <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (start_search) begin
        pending <= 1'b0;
      end

      if (window_done) begin
        cur <= !cur;
        have_previous <= 1'b1;
        if (have_previous) begin
          pending <= 1'b1;
        end
      end

      if (window_drop) begin
        have_previous <= 1'b0;
      end
    end
  end

  assign current_is_1 = cur;
  assign wr_buffer_next = !cur;
  assign search_due = have_previous;
  assign search_start = cfg_copy;

  // Index arithmetic
  // Indices are kept signed and wide enough for every start, centre and lag, so a read outside the window
  // shows up as nonzero bits above bit 10.
  assign start_ext = 14'(signed'({1'b0, cfg_start}));
  assign first_prev = start_ext + 14'(cfg_centre) - 14'sd32;
  assign short_prev = start_ext - 14'(signed'({1'b0, cfg_bb_lag}));
  assign next_base = prev_base + 14'(SLOTS);

  // Counters
  always_comb begin
    mode_next = mode;
    pass_next = pass_index;
    offset_next = offset;
    second_next = second;
    drain_next = drain_count;
    cur_index_next = cur_index;
    prev_index_next = prev_index;
    prev_base_next = prev_base;

    case (mode)
      IDLE: begin
        if (start_search) begin
          mode_next = COPY;
        end
      end

      COPY: begin
        mode_next = LOAD;
      end

      LOAD: begin
        mode_next = PASS;
        pass_next = 6'd0;
        offset_next = FIRST_OFFSET;
        cur_index_next = start_ext - 14'(SLOTS - 1);
        prev_index_next = first_prev;
        prev_base_next = first_prev;
      end

      PASS: begin
        if (offset == 11'sd511) begin
          if (pass_index == 6'(PASSES - 1)) begin
            mode_next = SHORT;
            offset_next = 11'sd0;
            second_next = 1'b0;
            cur_index_next = start_ext;
            prev_index_next = short_prev;
          end else begin
            pass_next = pass_index + 6'd1;
            offset_next = FIRST_OFFSET;
            cur_index_next = start_ext - 14'(SLOTS - 1);
            prev_index_next = next_base;
            prev_base_next = next_base;
          end
        end else begin
          offset_next = offset + 11'sd1;
          cur_index_next = cur_index + 14'sd1;
          prev_index_next = prev_index + 14'sd1;
        end
      end

      SHORT: begin
        if (!second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          offset_next = offset + 11'sd1;
          cur_index_next = cur_index + 14'sd1;
          prev_index_next = prev_index + 14'sd1;
          if (offset == 11'sd511) begin
            mode_next = DRAIN;
            drain_next = 3'd0;
          end
        end
      end

      DRAIN: begin
        if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
          mode_next = IDLE;
        end else begin
          drain_next = drain_count + 3'd1;
        end
      end

      default: begin
        mode_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      pass_index <= 6'd0;
      offset <= 11'sd0;
      second <= 1'b0;
      drain_count <= 3'd0;
      cur_index <= 14'sd0;
      prev_index <= 14'sd0;
      prev_base <= 14'sd0;
    end else begin
      mode <= mode_next;
      pass_index <= pass_next;
      offset <= offset_next;
      second <= second_next;
      drain_count <= drain_next;
      cur_index <= cur_index_next;
      prev_index <= prev_index_next;
      prev_base <= prev_base_next;
    end
  end

  // Next read
  // In the short pass both reads of a pair go to the current buffer, the second one at the lagged index.
  assign in_pass = (mode_next == PASS);
  assign in_short_a = (mode_next == SHORT) & !second_next;
  assign in_short_b = (mode_next == SHORT) & second_next;
  assign cur_read_index = in_short_b ? prev_index_next : cur_index_next;
  assign cur_read_valid = (in_pass | (mode_next == SHORT)) & (cur_read_index[13:11] == 3'd0);
  assign prev_read_valid = in_pass & (prev_index_next[13:11] == 3'd0);
  assign acc_en_next = (in_pass & !offset_next[10]) | in_short_b;
  assign acc_first_next = (in_pass | in_short_b) & (offset_next == 11'sd0);
  assign acc_last_next = (in_pass | in_short_b) & (offset_next == 11'sd511);

  // Read and tag registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 2'b00;
      rd_addr0 <= 11'd0;
      rd_addr1 <= 11'd0;
      tag_ld_cur <= 1'b0;
      tag_ld_prev <= 1'b0;
      tag_prev_from_cur <= 1'b0;
      tag_acc_en <= 1'b0;
      tag_acc_first <= 1'b0;
      tag_acc_last <= 1'b0;
      tag_short <= 1'b0;
      tag_cur_bank <= 2'd0;
      tag_prev_bank <= 2'd0;
      tag_cur_valid <= 1'b0;
      tag_prev_valid <= 1'b0;
    end else begin
      if (cur) begin
        rd_valid <= {cur_read_valid, prev_read_valid};
        rd_addr0 <= prev_index_next[10:0];
        rd_addr1 <= cur_read_index[10:0];
      end else begin
        rd_valid <= {prev_read_valid, cur_read_valid};
        rd_addr0 <= cur_read_index[10:0];
        rd_addr1 <= prev_index_next[10:0];
      end

      tag_ld_cur <= in_pass | in_short_a;
      tag_ld_prev <= in_pass | in_short_b;
      tag_prev_from_cur <= in_short_b;
      tag_acc_en <= acc_en_next;
      tag_acc_first <= acc_first_next;
      tag_acc_last <= acc_last_next;
      tag_short <= in_short_b;
      tag_cur_bank <= cur_read_index[10:9];
      tag_prev_bank <= prev_index_next[10:9];
      tag_cur_valid <= cur_read_valid;
      tag_prev_valid <= prev_read_valid;
    end
  end

  // Search control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_copy <= 1'b0;
      busy <= 1'b0;
      lanes_on <= 1'b0;
      resume <= 1'b0;
    end else begin
      cfg_copy <= (mode_next == COPY);
      busy <= (mode_next != IDLE);
      lanes_on <= in_pass | (mode_next == SHORT) | (mode_next == DRAIN);
      resume <= acc_last_next & in_short_b;
    end
  end

endmodule
