// Gain and offset of camera B's pixels on their way into the line delay.
module pcs_blend_gain (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pix_valid,
  input  logic [7:0]  pix_data,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,
  input  logic        line_end,
  input  logic        resync,
  input  logic [11:0] gain,
  input  logic [9:0]  offset,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_line_start,
  output logic        out_frame_start,
  output logic        out_line_end,
  output logic        out_resync,
  output logic        busy
);

  logic [11:0]        line_gain;
  logic [9:0]         line_offset;
  logic [11:0]        use_gain;
  logic [9:0]         use_offset;

  // The values in force at a line start apply to the whole line.
  assign use_gain   = pix_line_start ? gain : line_gain;
  assign use_offset = pix_line_start ? offset : line_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_gain   <= 12'd256;
      line_offset <= '0;
    end else if (pix_valid & pix_line_start) begin
      line_gain   <= gain;
      line_offset <= offset;
    end
  end

  // PRODUCT
  logic [15:0] low_product;
  logic [15:0] high_product;
  logic [9:0]  product_offset;
  logic [11:0] scaled;
  logic [9:0]  scaled_offset;
  logic signed [13:0] shifted;
  logic [2:0]  valid_pipe;
  logic [2:0]  line_start_pipe;
  logic [2:0]  frame_start_pipe;
  logic [2:0]  line_end_pipe;
  logic [2:0]  resync_pipe;

  always_ff @(posedge clk) begin
    low_product    <= 16'(pix_data[3:0] * use_gain);
    high_product   <= 16'(pix_data[7:4] * use_gain);
    product_offset <= use_offset;
    scaled         <= 12'((({4'd0, high_product} << 4) + {4'd0, low_product} + 20'd128) >> 8);
    scaled_offset  <= product_offset;
  end

  assign shifted = signed'({2'b00, scaled}) + 14'(signed'(scaled_offset));

  always_ff @(posedge clk) begin
    if (shifted < 14'sd0) begin
      out_data <= 8'd0;
    end else if (shifted > 14'sd255) begin
      out_data <= 8'd255;
    end else begin
      out_data <= shifted[7:0];
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe       <= '0;
      line_start_pipe  <= '0;
      frame_start_pipe <= '0;
      line_end_pipe    <= '0;
      resync_pipe      <= '1;
    end else begin
      valid_pipe       <= {valid_pipe[1:0], pix_valid};
      line_start_pipe  <= {line_start_pipe[1:0], pix_valid & pix_line_start};
      frame_start_pipe <= {frame_start_pipe[1:0], pix_valid & pix_frame_start};
      line_end_pipe    <= {line_end_pipe[1:0], pix_valid & line_end};
      resync_pipe      <= {resync_pipe[1:0], resync};
    end
  end

  assign out_valid       = valid_pipe[2];
  assign out_line_start  = line_start_pipe[2];
  assign out_frame_start = frame_start_pipe[2];
  assign out_line_end    = line_end_pipe[2];
  assign out_resync      = resync_pipe[2];
  assign busy            = |valid_pipe;

endmodule
