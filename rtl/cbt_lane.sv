// Correlator lane: multiplies the current word by the conjugate of the previous word for one beam and one lag
// slot, accumulates over a pass and moves the sums to the result registers at the end of the pass. In the
// short pass only the last slot accumulates.
module cbt_lane #(
  parameter int SLOT = 0,
  parameter int SLOTS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lanes_on,
  input  logic [15:0]        cur,
  input  logic [15:0]        prev,
  input  logic               acc_en,
  input  logic               acc_first,
  input  logic               acc_last,
  input  logic               short,
  output logic signed [25:0] result_i,
  output logic signed [25:0] result_q
);

  localparam bit LAST_SLOT = (SLOT == SLOTS - 1);

  logic               gclk;
  logic signed [7:0]  cur_i;
  logic signed [7:0]  cur_q;
  logic signed [7:0]  prev_i;
  logic signed [7:0]  prev_q;
  logic signed [15:0] cross_ii;
  logic signed [15:0] cross_qq;
  logic signed [15:0] cross_qi;
  logic signed [15:0] cross_iq;
  logic               enable;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               enable_q;
  logic               first_q;
  logic               last_q;
  logic signed [25:0] acc_i;
  logic signed [25:0] acc_q;
  logic               dump_q;
  logic               result_clk;

  cbt_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lanes_on),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Product
  assign cur_i = cur[15:8];
  assign cur_q = cur[7:0];
  assign prev_i = prev[15:8];
  assign prev_q = prev[7:0];
  assign cross_ii = cur_i * prev_i;
  assign cross_qq = cur_q * prev_q;
  assign cross_qi = cur_q * prev_i;
  assign cross_iq = cur_i * prev_q;
  assign enable = acc_en & (!short | LAST_SLOT);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 17'sd0;
      product_q <= 17'sd0;
      enable_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      product_i <= 17'(cross_ii) + 17'(cross_qq);
      product_q <= 17'(cross_qi) - 17'(cross_iq);
      enable_q <= enable;
      first_q <= acc_first;
      last_q <= acc_last;
    end
  end

  // Accumulate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= 26'sd0;
      acc_q <= 26'sd0;
      dump_q <= 1'b0;
    end else begin
      if (enable_q & first_q) begin
        acc_i <= 26'(product_i);
        acc_q <= 26'(product_q);
      end else if (enable_q) begin
        acc_i <= acc_i + 26'(product_i);
        acc_q <= acc_q + 26'(product_q);
      end

      dump_q <= enable_q & last_q;
    end
  end

  // Dump
  // This gate hangs off gclk rather than clk, so it is closed whenever the lane gate is.
  cbt_clock_gate u_dump_gate (
    .clk     (gclk),
    .enable  (dump_q),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= 26'sd0;
      result_q <= 26'sd0;
    end else begin
      result_i <= acc_i;
      result_q <= acc_q;
    end
  end

endmodule
