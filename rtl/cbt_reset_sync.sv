// Reset synchroniser, bypassed in test mode
module cbt_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (SYNC_ASSERT) begin : g_sync_assert
    logic stage3;

    // These stages have no reset because assertion is synchronous as well. The input must stay low for at
    // least four clock cycles with the clock running.
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
      stage3 <= stage2;
    end

    assign rst_early_n = test_mode ? rst_in_n : stage2;
    assign rst_out_n = test_mode ? rst_in_n : stage3;
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;
    assign rst_early_n = rst_out_n;
  end

endmodule
