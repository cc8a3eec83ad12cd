// Wrapper of the sky130_sram_1kbyte_1rw1r_32x256_8 macro with read capture registers at its pins.
module pcs_ram_256x32 (
  input  logic          clk,
  input  logic          p0_en,
  input  logic          p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic          p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // READ CAPTURE
  // The macro drives dout after the falling edge, so these registers take it on the
  // next rising edge with nothing in between, to keep the half-cycle path short.
  always_ff @(posedge clk) begin
    p0_rdata <= dout0;
    p1_rdata <= dout1;
  end

endmodule
