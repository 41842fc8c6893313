// Register port on reg_clk: request side of the four-phase handshake to the core.
module cbt_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic [7:0]  bundle_addr,
  output logic        bundle_we,
  output logic [31:0] bundle_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  logic ack_seen;
  logic start;
  logic finish;

  cbt_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // A new request starts only when both levels are low, so the ack of the last one has been seen to fall.
  // Nothing starts during the port reset, because the core side of the handshake enters its own reset on clk
  // and may still perform the access that was due, with this bundle.
  assign start = reg_req & !ack_seen & !req_level & rst_n;
  assign finish = ack_seen & req_level;

  // Request bundle
  // No reset here, so a reg_rst_n pulse never changes the bundle under a core access that is already due.
  always_ff @(posedge clk) begin
    if (start) begin
      bundle_addr <= reg_addr;
      bundle_we <= reg_we;
      bundle_wdata <= reg_wdata;
    end
  end

  // Levels and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= finish;
      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

endmodule
