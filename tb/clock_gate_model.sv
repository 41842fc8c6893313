// Behavioural clock gate for Verilator runs on RTL and netlists
// The kit's model of sg13g2_slgcp_1 is built from primitives that Verilator rejects, and its Liberty gives the
// cell no function, so these simulations take this latch and AND instead.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
