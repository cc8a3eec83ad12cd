// Two-flop synchronizer for independent single-bit signals.
module pcs_sync #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // STAGES
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
