// Read mux between the two buffer rows and the lanes. The sequencer's tags are delayed to meet the bank
// outputs three cycles after the request, each row is ORed across its four gated banks, and the current and
// previous words are loaded into the operand registers. Behind the previous-word register a delay line of
// SLOTS-1 words gives the smaller lags of a pass.
module cbt_read_mux #(
  parameter  int LANES = 8,
  localparam int SLOTS = LANES / 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] bank_data0 [4],
  input  logic [3:0]  bank_sel0,
  input  logic [63:0] bank_data1 [4],
  input  logic [3:0]  bank_sel1,
  input  logic        current_is_1,
  input  logic        tag_ld_cur,
  input  logic        tag_ld_prev,
  input  logic        tag_prev_from_cur,
  input  logic        tag_acc_en,
  input  logic        tag_acc_first,
  input  logic        tag_acc_last,
  input  logic        tag_short,
  input  logic [1:0]  tag_cur_bank,
  input  logic [1:0]  tag_prev_bank,
  input  logic        tag_cur_valid,
  input  logic        tag_prev_valid,
  output logic [63:0] op_cur,
  output logic [63:0] op_prev [SLOTS],
  output logic        op_acc_en,
  output logic        op_acc_first,
  output logic        op_acc_last,
  output logic        op_short,
  output logic        results_valid,
  output logic        results_short
);

  typedef struct packed {
    logic       cur_from_1;
    logic       prev_from_1;
    logic       ld_cur;
    logic       ld_prev;
    logic       acc_en;
    logic       acc_first;
    logic       acc_last;
    logic       short_pass;
    logic [1:0] cur_bank;
    logic [1:0] prev_bank;
    logic       cur_valid;
    logic       prev_valid;
  } tag_t;

  tag_t        tag_in;
  tag_t        tag_d1;
  tag_t        tag_d2;
  tag_t        tag_d3;
  logic [63:0] row0;
  logic [63:0] row1;
  logic [3:0]  sel_cur;
  logic [3:0]  sel_prev;
  logic [3:0]  expect_cur;
  logic [3:0]  expect_prev;
  logic        cur_clk;
  logic        prev_clk;
  logic [2:0]  done_pipe;
  logic [2:0]  short_pipe;

  // Tag delay
  // The row selects are decoded before the delay line, so the path from the bank output registers sees only
  // the row OR and a 2:1 mux ahead of the operand registers.
  assign tag_in.cur_from_1 = current_is_1;
  assign tag_in.prev_from_1 = tag_prev_from_cur ? current_is_1 : !current_is_1;
  assign tag_in.ld_cur = tag_ld_cur;
  assign tag_in.ld_prev = tag_ld_prev;
  assign tag_in.acc_en = tag_acc_en;
  assign tag_in.acc_first = tag_acc_first;
  assign tag_in.acc_last = tag_acc_last;
  assign tag_in.short_pass = tag_short;
  assign tag_in.cur_bank = tag_cur_bank;
  assign tag_in.prev_bank = tag_prev_bank;
  assign tag_in.cur_valid = tag_cur_valid;
  assign tag_in.prev_valid = tag_prev_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_d1 <= '0;
      tag_d2 <= '0;
      tag_d3 <= '0;
    end else begin
      tag_d1 <= tag_in;
      tag_d2 <= tag_d1;
      tag_d3 <= tag_d2;
    end
  end

  // Row OR
  assign row0 = bank_data0[0] | bank_data0[1] | bank_data0[2] | bank_data0[3];
  assign row1 = bank_data1[0] | bank_data1[1] | bank_data1[2] | bank_data1[3];

  // Read depth check
  assign sel_cur = tag_d3.cur_from_1 ? bank_sel1 : bank_sel0;
  assign sel_prev = tag_d3.cur_from_1 ? bank_sel0 : bank_sel1;
  assign expect_cur = tag_d3.cur_valid ? 4'b0001 << tag_d3.cur_bank : 4'b0000;
  assign expect_prev = tag_d3.prev_valid ? 4'b0001 << tag_d3.prev_bank : 4'b0000;

  // Operand registers
  // The load flags gate the clocks of the operand registers instead of a hold mux in front of them, so the
  // bank-to-operand path keeps only the row OR and the 2:1 swap.
  cbt_clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (tag_d3.ld_cur),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  cbt_clock_gate u_prev_gate (
    .clk     (clk),
    .enable  (tag_d3.ld_prev),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_cur <= 64'd0;
    end else begin
      op_cur <= tag_d3.cur_from_1 ? row1 : row0;
    end
  end

  always_ff @(posedge prev_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        op_prev[k] <= 64'd0;
      end
    end else begin
      op_prev[0] <= tag_d3.prev_from_1 ? row1 : row0;
      for (int k = 1; k < SLOTS; k++) begin
        op_prev[k] <= op_prev[k - 1];
      end
    end
  end

  // Accumulate strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_acc_en <= 1'b0;
      op_acc_first <= 1'b0;
      op_acc_last <= 1'b0;
      op_short <= 1'b0;
    end else begin
      assert (sel_cur == expect_cur && sel_prev == expect_prev)
        else $error("bank select does not match the read issued three cycles earlier");

      op_acc_en <= tag_d3.acc_en;
      op_acc_first <= tag_d3.acc_first;
      op_acc_last <= tag_d3.acc_last;
      op_short <= tag_d3.short_pass;
    end
  end

  // Result strobe
  // The lane sums of a pass reach the result registers three cycles after the last operand, and the strobe
  // follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe <= 3'd0;
      short_pipe <= 3'd0;
      results_valid <= 1'b0;
      results_short <= 1'b0;
    end else begin
      done_pipe <= {done_pipe[1:0], op_acc_en & op_acc_last};
      short_pipe <= {short_pipe[1:0], op_short};
      results_valid <= done_pipe[2];
      if (done_pipe[2]) begin
        results_short <= short_pipe[2];
      end
    end
  end

endmodule
