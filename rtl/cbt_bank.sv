// One bank of an echo buffer: the bank-local request register, the SRAM and the output register at its pins.
// A request that hits this bank is registered here first, the SRAM takes it on the next edge and the word is
// registered on the edge after that. The output is gated by the read flag that travels with it, so a bank
// that was not read drives zero into the row OR in the read mux.
module cbt_bank #(
  parameter bit         BUFFER = 1'b0,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic        wr_buffer,
  input  logic [10:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_sel
);

  logic        write_hit;
  logic        read_hit;
  logic [8:0]  addr_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_pending_q;
  logic [63:0] sram_dout;
  logic        dout_clk;
  logic [63:0] dout_q;
  logic        sel_q;

  // Request decode
  assign write_hit = wr_valid & (wr_buffer == BUFFER) & (wr_addr[10:9] == BANK);
  assign read_hit = rd_valid & (rd_addr[10:9] == BANK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 9'd0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      addr_q <= write_hit ? wr_addr[8:0] : rd_addr[8:0];
      men_q <= write_hit | read_hit;
      wen_q <= write_hit;
      ren_q <= read_hit & !write_hit;
    end
  end

  // Memory
  // The write data is taken straight from the writer, one edge after the request register above, so the
  // writer must present wr_data one cycle after wr_valid and wr_addr.
  cbt_sram_512x64 u_sram (
    .clk  (clk),
    .men  (men_q),
    .wen  (wen_q),
    .ren  (ren_q),
    .addr (addr_q),
    .din  (wr_data),
    .dout (sram_dout)
  );

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      sel_q <= 1'b0;
    end else begin
      read_pending_q <= ren_q;
      sel_q <= read_pending_q;
    end
  end

  // The word is only clocked in when a read is pending. A word left over from an older read stays in dout_q,
  // but sel_q is low whenever dout_q was not loaded on the same edge, so the AND below never passes it.
  cbt_clock_gate u_dout_gate (
    .clk     (clk),
    .enable  (read_pending_q),
    .scan_en (scan_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= 64'd0;
    end else begin
      dout_q <= sram_dout;
    end
  end

  assign rd_data = dout_q & {64{sel_q}};
  assign rd_sel = sel_q;

endmodule
