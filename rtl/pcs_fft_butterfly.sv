// Radix-2 butterfly with a delay-feedback line, one stage of the FFT lane.
module pcs_fft_butterfly #(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               compute,  // second half of a block
  input  logic               rotate,   // input arrives swapped and is taken times -j
  input  logic               swap,     // swap the parts of the delayed output
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // DELAY LINE
  logic signed [16:0] line_re [DEPTH];
  logic signed [16:0] line_im [DEPTH];
  logic signed [16:0] push_re;
  logic signed [16:0] push_im;

  always_ff @(posedge clk) begin
    line_re[0] <= push_re;
    line_im[0] <= push_im;
    for (int i = 1; i < DEPTH; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  logic signed [16:0] early_re;
  logic signed [16:0] early_im;

  assign early_re = line_re[DEPTH-1];
  assign early_im = line_im[DEPTH-1];

  // SUMS AND DIFFERENCES
  logic signed [17:0] re_plus;
  logic signed [17:0] re_minus;
  logic signed [17:0] im_plus;
  logic signed [17:0] im_minus;

  assign re_plus  = early_re + in_re;
  assign re_minus = early_re - in_re;
  assign im_plus  = early_im + in_im;
  assign im_minus = early_im - in_im;

  // HALVING
  // The dropped bit is ORed into bit 0, so ties go to the odd neighbour and the
  // rounding has no bias along the sum paths.
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [17:0] upper_im;
  logic signed [17:0] lower_im;

  assign upper_im = rotate ? im_minus : im_plus;
  assign lower_im = rotate ? im_plus : im_minus;

  assign sum_re  = {re_plus[17:2], re_plus[1] | re_plus[0]};
  assign sum_im  = {upper_im[17:2], upper_im[1] | upper_im[0]};
  assign diff_re = {re_minus[17:2], re_minus[1] | re_minus[0]};
  assign diff_im = {lower_im[17:2], lower_im[1] | lower_im[0]};

  // FEEDBACK AND OUTPUT
  assign push_re = compute ? diff_re : in_re;
  assign push_im = compute ? diff_im : in_im;

  always_ff @(posedge clk) begin
    if (compute) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else if (swap) begin
      out_re <= early_im;
      out_im <= early_re;
    end else begin
      out_re <= early_re;
      out_im <= early_im;
    end
  end

endmodule
