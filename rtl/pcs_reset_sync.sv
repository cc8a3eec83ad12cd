// Reset synchronizer, with synchronous or asynchronous assertion and synchronous release.
module pcs_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // STAGES
  // With SYNC_ASSERT both edges are sampled, so the domain sees a timed, synchronous
  // clear. Otherwise the reset clears the stages at once and is released on the clock.
  if (SYNC_ASSERT) begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= reset_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // TEST BYPASS
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
