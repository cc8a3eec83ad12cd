// W8 twiddle of the FFT lane, with a constant scaling by the square root of one half.
module pcs_fft_eighth (
  input  logic               clk,
  input  logic [2:0]         position,  // stream position of the input sample
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // PAIR
  // Exponent e = p[0] * (p[2] + 2 p[1]) selects 1, (1 - j) / sqrt(2), -j or (-1 - j) / sqrt(2).
  logic [1:0]         exponent;
  logic signed [17:0] wide_re;
  logic signed [17:0] wide_im;
  logic signed [17:0] first;
  logic signed [17:0] second;

  assign exponent = position[0] ? {position[1], position[2]} : 2'd0;
  assign wide_re  = 18'(in_re);
  assign wide_im  = 18'(in_im);

  always_comb begin
    case (exponent)
      2'd1: first = wide_re + wide_im;
      2'd2: first = wide_im;
      2'd3: first = wide_im - wide_re;
      default: first = wide_re;
    endcase
  end

  always_comb begin
    case (exponent)
      2'd1: second = wide_im - wide_re;
      2'd2: second = -wide_re;
      2'd3: second = -wide_re - wide_im;
      default: second = wide_im;
    endcase
  end

  logic signed [17:0] pair_re;
  logic signed [17:0] pair_im;
  logic               scale;

  always_ff @(posedge clk) begin
    pair_re <= first;
    pair_im <= second;
    scale   <= exponent[0];
  end

  // SCALING
  // 46341 / 65536 is the square root of one half to within 1.1e-6.
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;

  assign scaled_re = 35'(pair_re) * 35'sd46341 + 35'sd32768;
  assign scaled_im = 35'(pair_im) * 35'sd46341 + 35'sd32768;

  always_ff @(posedge clk) begin
    out_re <= scale ? scaled_re[32:16] : pair_re[16:0];
    out_im <= scale ? scaled_im[32:16] : pair_im[16:0];
  end

  // A scaled value stays within 17 bits, so the upper bits only repeat its sign. An
  // unscaled pair is a part of the input, possibly negated, and also fits 17 bits.
  logic unused_bits;

  assign unused_bits = ^{scaled_re[34:33], scaled_re[15:0], scaled_im[34:33], scaled_im[15:0],
                         pair_re[17], pair_im[17]};

endmodule
