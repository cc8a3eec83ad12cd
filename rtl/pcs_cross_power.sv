// Cross-power spectrum A conj(B), normalized to magnitude 63 by a pipelined CORDIC.
module pcs_cross_power (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               in_valid,
  input  logic [9:0]         in_tag,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  output logic               out_valid,
  output logic [9:0]         out_tag,
  output logic signed [7:0]  out_re,
  output logic signed [7:0]  out_im
);

  localparam int LATENCY    = 24;
  localparam int ITERATIONS = 12;
  localparam int CORDIC_END = 6 + ITERATIONS;            // stage holding u_12, v_12
  localparam logic signed [12:0] ROTATION_START = 13'sd2448;

  // VALID AND TAG
  logic [LATENCY:1] valid_pipe;
  logic [9:0]       tag_pipe [1:CORDIC_END];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[1] <= in_tag;
    for (int s = 2; s <= CORDIC_END; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  // STAGE 1: INPUT REGISTERS
  logic signed [15:0] a_re_1;
  logic signed [15:0] a_im_1;
  logic signed [15:0] b_re_1;
  logic signed [15:0] b_im_1;

  always_ff @(posedge clk) begin
    a_re_1 <= in_a_re;
    a_im_1 <= in_a_im;
    b_re_1 <= in_b_re;
    b_im_1 <= in_b_im;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each multiply is split at bit 8 of B, an unsigned low byte and a signed high byte.
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;
  logic signed [23:0] ar_br_low_2;
  logic signed [23:0] ai_bi_low_2;
  logic signed [23:0] ai_br_low_2;
  logic signed [23:0] ar_bi_low_2;
  logic signed [23:0] ar_br_high_2;
  logic signed [23:0] ai_bi_high_2;
  logic signed [23:0] ai_br_high_2;
  logic signed [23:0] ar_bi_high_2;

  assign b_re_low  = $signed({1'b0, b_re_1[7:0]});
  assign b_im_low  = $signed({1'b0, b_im_1[7:0]});
  assign b_re_high = b_re_1[15:8];
  assign b_im_high = b_im_1[15:8];

  always_ff @(posedge clk) begin
    ar_br_low_2  <= 24'(a_re_1) * 24'(b_re_low);
    ai_bi_low_2  <= 24'(a_im_1) * 24'(b_im_low);
    ai_br_low_2  <= 24'(a_im_1) * 24'(b_re_low);
    ar_bi_low_2  <= 24'(a_re_1) * 24'(b_im_low);
    ar_br_high_2 <= 24'(a_re_1) * 24'(b_re_high);
    ai_bi_high_2 <= 24'(a_im_1) * 24'(b_im_high);
    ai_br_high_2 <= 24'(a_im_1) * 24'(b_re_high);
    ar_bi_high_2 <= 24'(a_re_1) * 24'(b_im_high);
  end

  // STAGE 3: PRODUCT P
  logic signed [32:0] p_re_3;
  logic signed [31:0] p_im_3;

  always_ff @(posedge clk) begin
    p_re_3 <= (33'(ar_br_high_2) <<< 8) + 33'(ar_br_low_2)
            + (33'(ai_bi_high_2) <<< 8) + 33'(ai_bi_low_2);
    p_im_3 <= (32'(ai_br_high_2) <<< 8) + 32'(ai_br_low_2)
            - (32'(ar_bi_high_2) <<< 8) - 32'(ar_bi_low_2);
  end

  // STAGE 4: ZERO RULE AND FLIP
  logic        re_small;
  logic        im_small;
  logic        flip_3;
  logic        zero_4;
  logic        flip_4;
  logic [31:0] x_4;
  logic [31:0] y_4;

  assign re_small = (p_re_3[32:8] == '0) || (p_re_3[32:8] == '1 && p_re_3[7:0] != '0);
  assign im_small = (p_im_3[31:8] == '0) || (p_im_3[31:8] == '1 && p_im_3[7:0] != '0);
  assign flip_3   = p_re_3[32];

  always_ff @(posedge clk) begin
    zero_4 <= re_small && im_small;
    flip_4 <= flip_3;
    x_4    <= flip_3 ? 32'(-p_re_3) : p_re_3[31:0];
    y_4    <= flip_3 ? -p_im_3 : p_im_3;
  end

  // STAGE 5: LEADING BIT
  logic [31:0] magnitude_bits;
  logic [4:0]  shift_next;
  logic        zero_5;
  logic        flip_5;
  logic [31:0] x_5;
  logic [31:0] y_5;
  logic [4:0]  shift_5;

  assign magnitude_bits = x_4 | (y_4 ^ {32{y_4[31]}});

  // Right shift that brings the leading bit to bit 11 of 16 x; lengths below 8 only
  // occur for zeroed bins.
  always_comb begin
    shift_next = '0;
    for (int i = 8; i < 32; i++) begin
      if (magnitude_bits[i]) begin
        shift_next = 5'(i - 7);
      end
    end
  end

  always_ff @(posedge clk) begin
    zero_5  <= zero_4;
    flip_5  <= flip_4;
    x_5     <= x_4;
    y_5     <= y_4;
    shift_5 <= shift_next;
  end

  // STAGE 6: NORMALIZATION
  logic [11:0]        x_0;
  logic signed [12:0] y_0;

  always_ff @(posedge clk) begin
    x_0 <= 12'({x_5, 4'b0000} >> shift_5);
    y_0 <= 13'($signed({y_5, 4'b0000}) >>> shift_5);
  end

  // FLAGS TO THE ROUNDING STAGE
  logic zero_pipe [6:CORDIC_END];
  logic flip_pipe [6:CORDIC_END];

  always_ff @(posedge clk) begin
    zero_pipe[6] <= zero_5;
    flip_pipe[6] <= flip_5;
    for (int s = 7; s <= CORDIC_END; s++) begin
      zero_pipe[s] <= zero_pipe[s-1];
      flip_pipe[s] <= flip_pipe[s-1];
    end
  end

  // STAGES 7 TO 18: CORDIC
  // Iteration i runs in stage 7 + i. Its direction is the sign of y_i, and the
  // rotation of the constant vector follows the vectoring in the same stage. Only what
  // a later iteration reads is kept: the last vectoring step keeps its direction, the
  // first rotation keeps its direction alone, and the last keeps u and v above the
  // rounding bit.
  logic               up [0:ITERATIONS-1];
  logic signed [14:0] vector_x [1:ITERATIONS-2];
  logic signed [14:0] vector_y [1:ITERATIONS-2];
  logic               last_up;
  logic               first_up;
  logic signed [12:0] rotation_u [2:ITERATIONS-1];
  logic signed [12:0] rotation_v [2:ITERATIONS-1];
  logic signed [7:0]  final_u;                           // floor(u_12 / 32)
  logic signed [7:0]  final_v;

  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_vectoring
    logic signed [14:0] x_in;
    logic signed [14:0] y_in;
    logic signed [14:0] y_next;

    if (i == 0) begin : g_first
      assign x_in = $signed({3'b000, x_0});
      assign y_in = 15'(y_0);
    end else begin : g_next
      assign x_in = vector_x[i];
      assign y_in = vector_y[i];
    end

    assign up[i]  = ~y_in[14];
    assign y_next = up[i] ? y_in - (x_in >>> i) : y_in + (x_in >>> i);

    if (i < ITERATIONS - 2) begin : g_keep
      always_ff @(posedge clk) begin
        vector_x[i+1] <= up[i] ? x_in + (y_in >>> i) : x_in - (y_in >>> i);
        vector_y[i+1] <= y_next;
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        last_up <= y_next >= 0;
      end
    end
  end

  assign up[ITERATIONS-1] = last_up;

  always_ff @(posedge clk) begin
    first_up <= up[0];
  end

  for (genvar i = 1; i < ITERATIONS; i++) begin : g_rotation
    logic signed [12:0] u_in;
    logic signed [12:0] v_in;
    logic signed [12:0] u_next;
    logic signed [12:0] v_next;

    if (i == 1) begin : g_first
      assign u_in = ROTATION_START;
      assign v_in = first_up ? ROTATION_START : -ROTATION_START;
    end else begin : g_next
      assign u_in = rotation_u[i];
      assign v_in = rotation_v[i];
    end

    assign u_next = up[i] ? u_in - (v_in >>> i) : u_in + (v_in >>> i);
    assign v_next = up[i] ? v_in + (u_in >>> i) : v_in - (u_in >>> i);

    if (i < ITERATIONS - 1) begin : g_keep
      always_ff @(posedge clk) begin
        rotation_u[i+1] <= u_next;
        rotation_v[i+1] <= v_next;
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        final_u <= 8'(u_next >>> 5);
        final_v <= 8'(v_next >>> 5);
      end
    end
  end

  // STAGE 19: ROUNDING
  // floor((u + 32) / 64) is taken as floor((floor(u / 32) + 1) / 2).
  logic signed [7:0]  round_u;
  logic signed [7:0]  round_v;
  logic signed [7:0]  rounded_re;
  logic signed [7:0]  rounded_im;
  logic               keep;
  logic signed [7:0]  result_re [CORDIC_END+1:LATENCY];
  logic signed [7:0]  result_im [CORDIC_END+1:LATENCY];
  logic [9:0]         result_tag [CORDIC_END+1:LATENCY];

  assign round_u    = (final_u + 8'sd1) >>> 1;
  assign round_v    = (final_v + 8'sd1) >>> 1;
  assign rounded_re = flip_pipe[CORDIC_END] ? -round_u : round_u;
  assign rounded_im = flip_pipe[CORDIC_END] ? -round_v : round_v;
  assign keep       = valid_pipe[CORDIC_END] && !zero_pipe[CORDIC_END];

  // STAGES 20 TO 24: DELAY TO CROSS_LATENCY
  // These stages are reset and fed zero without a valid bin, so no output carries a
  // value from before the reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = CORDIC_END + 1; s <= LATENCY; s++) begin
        result_re[s]  <= '0;
        result_im[s]  <= '0;
        result_tag[s] <= '0;
      end
    end else begin
      result_re[CORDIC_END+1]  <= keep ? rounded_re : '0;
      result_im[CORDIC_END+1]  <= keep ? rounded_im : '0;
      result_tag[CORDIC_END+1] <= valid_pipe[CORDIC_END] ? tag_pipe[CORDIC_END] : '0;
      for (int s = CORDIC_END + 2; s <= LATENCY; s++) begin
        result_re[s]  <= result_re[s-1];
        result_im[s]  <= result_im[s-1];
        result_tag[s] <= result_tag[s-1];
      end
    end
  end

  // OUTPUTS
  assign out_valid = valid_pipe[LATENCY];
  assign out_tag   = result_tag[LATENCY];
  assign out_re    = result_re[LATENCY];
  assign out_im    = result_im[LATENCY];

endmodule
