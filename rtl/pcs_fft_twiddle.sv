// Twiddle multiplier between the two radix-2^2 stage pairs of the FFT lane.
module pcs_fft_twiddle (
  input  logic               clk,
  input  logic [4:0]         position,  // stream position of the input sample
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // TWIDDLE TABLE
  // W32 to the power (p mod 8) * (p[4] + 2 p[3]) as c + js with 1.0 = 16384, stored as
  // c, s - c and s + c for a product of three multiplications.
  logic signed [15:0] cosine;
  logic signed [15:0] difference;
  logic signed [15:0] total;

  always_comb begin
    case (position)
      5'd0: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd1: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd2: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd3: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd4: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd5: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd6: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd7: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd8: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd9: {cosine, difference, total} = {16'sd15137, -16'sd21407, 16'sd8867};
      5'd10: {cosine, difference, total} = {16'sd11585, -16'sd23170, 16'sd0};
      5'd11: {cosine, difference, total} = {16'sd6270, -16'sd21407, -16'sd8867};
      5'd12: {cosine, difference, total} = {16'sd0, -16'sd16384, -16'sd16384};
      5'd13: {cosine, difference, total} = {-16'sd6270, -16'sd8867, -16'sd21407};
      5'd14: {cosine, difference, total} = {-16'sd11585, 16'sd0, -16'sd23170};
      5'd15: {cosine, difference, total} = {-16'sd15137, 16'sd8867, -16'sd21407};
      5'd16: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd17: {cosine, difference, total} = {16'sd16069, -16'sd19265, 16'sd12873};
      5'd18: {cosine, difference, total} = {16'sd15137, -16'sd21407, 16'sd8867};
      5'd19: {cosine, difference, total} = {16'sd13623, -16'sd22725, 16'sd4521};
      5'd20: {cosine, difference, total} = {16'sd11585, -16'sd23170, 16'sd0};
      5'd21: {cosine, difference, total} = {16'sd9102, -16'sd22725, -16'sd4521};
      5'd22: {cosine, difference, total} = {16'sd6270, -16'sd21407, -16'sd8867};
      5'd23: {cosine, difference, total} = {16'sd3196, -16'sd19265, -16'sd12873};
      5'd24: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
      5'd25: {cosine, difference, total} = {16'sd13623, -16'sd22725, 16'sd4521};
      5'd26: {cosine, difference, total} = {16'sd6270, -16'sd21407, -16'sd8867};
      5'd27: {cosine, difference, total} = {-16'sd3196, -16'sd12873, -16'sd19265};
      5'd28: {cosine, difference, total} = {-16'sd11585, 16'sd0, -16'sd23170};
      5'd29: {cosine, difference, total} = {-16'sd16069, 16'sd12873, -16'sd19265};
      5'd30: {cosine, difference, total} = {-16'sd15137, 16'sd21407, -16'sd8867};
      5'd31: {cosine, difference, total} = {-16'sd9102, 16'sd22725, 16'sd4521};
      default: {cosine, difference, total} = {16'sd16384, -16'sd16384, 16'sd16384};
    endcase
  end

  // PRE-ADDITION
  logic signed [17:0] data_sum;
  logic signed [16:0] data_re;
  logic signed [16:0] data_im;
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_difference;
  logic signed [15:0] coef_total;

  always_ff @(posedge clk) begin
    data_sum        <= 18'(in_re) + 18'(in_im);
    data_re         <= in_re;
    data_im         <= in_im;
    coef_cos        <= cosine;
    coef_difference <= difference;
    coef_total      <= total;
  end

  // PRODUCTS
  logic signed [34:0] product_sum;
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;

  always_ff @(posedge clk) begin
    product_sum <= 35'(data_sum) * 35'(coef_cos);
    product_re  <= 35'(data_re) * 35'(coef_difference);
    product_im  <= 35'(data_im) * 35'(coef_total);
  end

  // SUM AND ROUNDING
  // (x_re + x_im) c - x_im (s + c) = x_re c - x_im s, and (x_re + x_im) c + x_re (s - c)
  // = x_re s + x_im c, exactly.
  logic signed [34:0] rotated_re;
  logic signed [34:0] rotated_im;

  assign rotated_re = product_sum - product_im + 35'sd8192;
  assign rotated_im = product_sum + product_re + 35'sd8192;

  always_ff @(posedge clk) begin
    out_re <= rotated_re[30:14];
    out_im <= rotated_im[30:14];
  end

  // A rotated value stays within 17 bits, so the upper bits only repeat its sign.
  logic unused_bits;

  assign unused_bits = ^{rotated_re[34:31], rotated_re[13:0], rotated_im[34:31], rotated_im[13:0]};

endmodule
