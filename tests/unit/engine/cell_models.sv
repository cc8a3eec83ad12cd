// Behavioural stand-in of the kit's integrated clock gate for the engine unit test.
module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
