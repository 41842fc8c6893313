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

  // Keep the gated clock as a signal of its own. Otherwise gate optimisation traces every clock net behind the
  // gate as CLK & enable_latched, and Verilator 5.046 then places the trace activity flag of the testbench's
  // clock process outside any function (internal error in V3Localize at tb/cbt_tb.sv:1295).
  logic gated_clock /* verilator public_flat_rd */;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign gated_clock = CLK & enable_latched;
  assign GCLK = gated_clock;
endmodule
