// 32-point radix-2^2 delay-feedback FFT lane, forward and inverse, 48 cycles.
module pcs_fft_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_inverse,
  input  logic [7:0]  in_tag,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic        out_first,
  output logic [4:0]  out_index,
  output logic [7:0]  out_tag,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int LANE_LATENCY = 48;

  // Register latencies, counted from the input port, of the values that the steps read.
  localparam int AT_BF1   = 2;
  localparam int AT_BF2   = 19;
  localparam int AT_M1    = 28;
  localparam int AT_BF3   = 31;
  localparam int AT_BF4   = 36;
  localparam int AT_M2    = 39;
  localparam int AT_BF5   = 41;
  localparam int AT_CONJ  = 43;

  // FRAME MARKERS
  logic                  in_start;
  logic [LANE_LATENCY:0] valid_line;
  logic [LANE_LATENCY:0] start_line;

  assign in_start      = in_valid && in_first;
  assign valid_line[0] = in_valid;
  assign start_line[0] = in_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_line[LANE_LATENCY:1] <= '0;
      start_line[LANE_LATENCY:1] <= '0;
    end else begin
      valid_line[LANE_LATENCY:1] <= valid_line[LANE_LATENCY-1:0];
      start_line[LANE_LATENCY:1] <= start_line[LANE_LATENCY-1:0];
    end
  end

  // POSITION COUNTERS
  // Each counter gives the frame position of the value in the register of its latency.
  // It restarts with that frame's own marker, so a frame still draining from a stage is
  // never renumbered by the next one.
  localparam int COUNTERS = 10;
  localparam int COUNT_AT [COUNTERS] = '{AT_BF1, AT_BF2 - 1, AT_BF2, AT_M1, AT_BF3,
                                          AT_BF4 - 1, AT_BF4, AT_M2, AT_BF5, LANE_LATENCY};

  logic [4:0] position [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_position
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        position[i] <= '0;
      end else if (start_line[COUNT_AT[i] - 1]) begin
        position[i] <= '0;
      end else begin
        position[i] <= position[i] + 5'd1;
      end
    end
  end

  logic       bf1_compute;
  logic       bf1_swap;
  logic       bf2_compute;
  logic       bf2_rotate;
  logic [4:0] m1_position;
  logic       bf3_compute;
  logic       bf3_swap;
  logic       bf4_compute;
  logic       bf4_rotate;
  logic [2:0] m2_position;
  logic       bf5_compute;
  logic [4:0] out_position;

  assign bf1_compute  = position[0][4];
  assign bf1_swap     = position[1][4] && position[1][3];
  assign bf2_compute  = position[2][3];
  assign bf2_rotate   = position[2][4] && position[2][3];
  assign m1_position  = position[3];
  assign bf3_compute  = position[4][2];
  assign bf3_swap     = position[5][2] && position[5][1];
  assign bf4_compute  = position[6][1];
  assign bf4_rotate   = position[6][2] && position[6][1];
  assign m2_position  = position[7][2:0];
  assign bf5_compute  = position[8][0];
  assign out_position = position[9];

  // FRAME QUEUE
  // Mode and tag of at most two frames are between the input and the output.
  logic [1:0]      queue_inverse;
  logic [1:0][7:0] queue_tag;
  logic            write_slot;
  logic            read_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_inverse <= '0;
      queue_tag     <= '0;
      write_slot    <= 1'b0;
    end else if (in_start) begin
      queue_inverse[write_slot] <= in_inverse;
      queue_tag[write_slot]     <= in_tag;
      write_slot                <= !write_slot;
    end
  end

  // INPUT
  logic               input_inverse;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_inverse <= 1'b0;
    end else if (in_start) begin
      input_inverse <= in_inverse;
    end
  end

  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // INPUT CONJUGATE
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;

  always_ff @(posedge clk) begin
    x_re <= 17'(sample_re);
    x_im <= input_inverse ? -17'(sample_im) : 17'(sample_im);
  end

  // FIRST RADIX-2^2 PAIR
  logic signed [16:0] bf1_re;
  logic signed [16:0] bf1_im;
  logic signed [16:0] bf2_re;
  logic signed [16:0] bf2_im;
  logic signed [16:0] m1_re;
  logic signed [16:0] m1_im;

  pcs_fft_butterfly #(.DEPTH(16)) u_bf1 (
    .clk     (clk),
    .compute (bf1_compute),
    .rotate  (1'b0),
    .swap    (bf1_swap),
    .in_re   (x_re),
    .in_im   (x_im),
    .out_re  (bf1_re),
    .out_im  (bf1_im)
  );

  pcs_fft_butterfly #(.DEPTH(8)) u_bf2 (
    .clk     (clk),
    .compute (bf2_compute),
    .rotate  (bf2_rotate),
    .swap    (1'b0),
    .in_re   (bf1_re),
    .in_im   (bf1_im),
    .out_re  (bf2_re),
    .out_im  (bf2_im)
  );

  pcs_fft_twiddle u_m1 (
    .clk      (clk),
    .position (m1_position),
    .in_re    (bf2_re),
    .in_im    (bf2_im),
    .out_re   (m1_re),
    .out_im   (m1_im)
  );

  // SECOND RADIX-2^2 PAIR
  logic signed [16:0] bf3_re;
  logic signed [16:0] bf3_im;
  logic signed [16:0] bf4_re;
  logic signed [16:0] bf4_im;
  logic signed [16:0] m2_re;
  logic signed [16:0] m2_im;

  pcs_fft_butterfly #(.DEPTH(4)) u_bf3 (
    .clk     (clk),
    .compute (bf3_compute),
    .rotate  (1'b0),
    .swap    (bf3_swap),
    .in_re   (m1_re),
    .in_im   (m1_im),
    .out_re  (bf3_re),
    .out_im  (bf3_im)
  );

  pcs_fft_butterfly #(.DEPTH(2)) u_bf4 (
    .clk     (clk),
    .compute (bf4_compute),
    .rotate  (bf4_rotate),
    .swap    (1'b0),
    .in_re   (bf3_re),
    .in_im   (bf3_im),
    .out_re  (bf4_re),
    .out_im  (bf4_im)
  );

  pcs_fft_eighth u_m2 (
    .clk      (clk),
    .position (m2_position),
    .in_re    (bf4_re),
    .in_im    (bf4_im),
    .out_re   (m2_re),
    .out_im   (m2_im)
  );

  // LAST RADIX-2 STAGE
  logic signed [16:0] bf5_re;
  logic signed [16:0] bf5_im;

  pcs_fft_butterfly #(.DEPTH(1)) u_bf5 (
    .clk     (clk),
    .compute (bf5_compute),
    .rotate  (1'b0),
    .swap    (1'b0),
    .in_re   (m2_re),
    .in_im   (m2_im),
    .out_re  (bf5_re),
    .out_im  (bf5_im)
  );

  // OUTPUT CONJUGATE
  logic               output_inverse;
  logic signed [16:0] y_re;
  logic signed [16:0] y_im;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_inverse <= 1'b0;
    end else if (start_line[AT_CONJ - 1]) begin
      output_inverse <= queue_inverse[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    y_re <= bf5_re;
    y_im <= output_inverse ? -bf5_im : bf5_im;
  end

  // SATURATION
  logic signed [15:0] limited_re;
  logic signed [15:0] limited_im;

  always_ff @(posedge clk) begin
    if (y_re[16] != y_re[15]) begin
      limited_re <= y_re[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      limited_re <= y_re[15:0];
    end
    if (y_im[16] != y_im[15]) begin
      limited_im <= y_im[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      limited_im <= y_im[15:0];
    end
  end

  // OUTPUT
  // Two plain stages bring the lane to its fixed latency. Data is held at zero between
  // frames, so nothing downstream sees the delay lines' start-up contents.
  logic [1:0][15:0] padded_re;
  logic [1:0][15:0] padded_im;

  always_ff @(posedge clk) begin
    padded_re <= {padded_re[0], limited_re};
    padded_im <= {padded_im[0], limited_im};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_re    <= '0;
      out_im    <= '0;
      out_tag   <= '0;
      read_slot <= 1'b0;
    end else begin
      out_re <= valid_line[LANE_LATENCY - 1] ? padded_re[1] : 16'd0;
      out_im <= valid_line[LANE_LATENCY - 1] ? padded_im[1] : 16'd0;
      if (start_line[LANE_LATENCY - 1]) begin
        out_tag   <= queue_tag[read_slot];
        read_slot <= !read_slot;
      end
    end
  end

  assign out_valid = valid_line[LANE_LATENCY];
  assign out_first = start_line[LANE_LATENCY];

  for (genvar i = 0; i < 5; i++) begin : g_index
    assign out_index[i] = out_position[4 - i];
  end

endmodule
