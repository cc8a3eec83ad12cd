// Transpose memory control: R and G word formats and the inverse-pass lane feeds.
module pcs_transpose #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset_n,

  // SEQUENCER
  input  logic               cmd_valid,
  input  logic               cmd_row,           // 0 I1 column frame, 1 I2 row frame
  input  logic [3:0]         cmd_index,

  // CROSS-POWER OUTPUT
  input  logic               r_valid,
  input  logic [9:0]         r_tag,
  input  logic signed [7:0]  r_re,
  input  logic signed [7:0]  r_im,

  // LANE OUTPUTS
  input  logic               lane_a_valid,
  input  logic [4:0]         lane_a_index,
  input  logic [7:0]         lane_a_tag,
  input  logic signed [15:0] lane_a_re,
  input  logic signed [15:0] lane_a_im,
  input  logic               lane_b_valid,
  input  logic [4:0]         lane_b_index,
  input  logic [7:0]         lane_b_tag,
  input  logic signed [15:0] lane_b_re,
  input  logic signed [15:0] lane_b_im,

  // LANE FEEDS THROUGH THE RINGS
  output logic               a_valid,
  output logic               a_first,
  output logic [7:0]         a_tag,
  output logic signed [15:0] a_re,
  output logic signed [15:0] a_im,
  output logic               b_valid,
  output logic               b_first,
  output logic [7:0]         b_tag,
  output logic signed [15:0] b_re,
  output logic signed [15:0] b_im,

  // U_XPOSE
  output logic               ram_p0_en,
  output logic               ram_p0_we,
  output logic [3:0]         ram_p0_mask,
  output logic [8:0]         ram_p0_addr,
  output logic [31:0]        ram_p0_wdata,
  input  logic [31:0]        ram_p0_rdata,
  output logic               ram_p1_en,
  output logic [8:0]         ram_p1_addr,
  input  logic [31:0]        ram_p1_rdata
);

  localparam logic [2:0] TAG_I1 = 3'd5;
  localparam logic [2:0] TAG_I2 = 3'd6;

  function automatic logic signed [15:0] lane_value(input logic signed [8:0] sum);
    logic signed [7:0] value;
    if (sum > 9'sd127) begin
      value = 8'sh7f;
    end else if (sum < -9'sd128) begin
      value = 8'sh80;
    end else begin
      value = sum[7:0];
    end
    lane_value = {value, 8'h00};
  endfunction

  function automatic logic [7:0] g_value(input logic signed [15:0] g);
    logic signed [16:0] rounded;
    rounded = (17'(g) + 17'sd128) >>> 8;
    if (rounded > 17'sd127) begin
      g_value = 8'h7f;
    end else begin
      g_value = rounded[7:0];
    end
  endfunction

  // I2 INPUT FROM ONE G WORD
  // Bin k above 16 takes the word of 32 - k conjugated, and word 0 holds both
  // real columns, so bins 0 and 16 take its real and imaginary parts.
  function automatic logic [31:0] i2_sample(input logic [31:0] word, input logic [4:0] k);
    logic signed [8:0] high_re;
    logic signed [8:0] high_im;
    logic signed [8:0] low_re;
    logic signed [8:0] low_im;
    logic signed [8:0] sum_re;
    logic signed [8:0] sum_im;
    high_re = 9'($signed(word[31:24]));
    high_im = 9'($signed(word[23:16]));
    low_re  = 9'($signed(word[15:8]));
    low_im  = 9'($signed(word[7:0]));
    if (k == 5'd0) begin
      sum_re = high_re;
      sum_im = low_re;
    end else if (k == 5'd16) begin
      sum_re = high_im;
      sum_im = low_im;
    end else if (!k[4]) begin
      sum_re = high_re - low_im;
      sum_im = high_im + low_re;
    end else begin
      sum_re = high_re + low_im;
      sum_im = low_re - high_im;
    end
    i2_sample = {lane_value(sum_re), lane_value(sum_im)};
  endfunction

  // INVERSE-PASS READS
  // The command waits two cycles so that the first sample reaches the lane seven
  // cycles after it, as every other source does.
  logic [1:0] cmd_delay;
  logic       next_row;
  logic [3:0] next_index;
  logic       read_row;
  logic [3:0] read_index;
  logic       read_active;
  logic [4:0] read_count;
  logic [3:0] read_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_delay   <= '0;
      next_row    <= 1'b0;
      next_index  <= '0;
      read_active <= 1'b0;
      read_count  <= '0;
      read_row    <= 1'b0;
      read_index  <= '0;
    end else begin
      cmd_delay <= {cmd_delay[0], cmd_valid};
      if (cmd_valid) begin
        next_row   <= cmd_row;
        next_index <= cmd_index;
      end
      if (cmd_delay[1]) begin
        read_active <= 1'b1;
        read_count  <= '0;
        read_row    <= next_row;
        read_index  <= next_index;
      end else if (read_active) begin
        read_active <= read_count != 5'd31;
        read_count  <= read_count + 5'd1;
      end
    end
  end

  always_comb begin
    if (read_count == 5'd16) begin
      read_word = 4'd0;
    end else if (!read_count[4]) begin
      read_word = read_count[3:0];
    end else begin
      read_word = 4'(5'd0 - read_count);
    end
  end

  // READ PIPELINE
  logic [2:1] readp_valid;
  logic [2:1] readp_row;
  logic [4:0] readp_count [1:2];
  logic [3:0] readp_index [1:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readp_valid <= '0;
    end else begin
      readp_valid <= {readp_valid[1], read_active};
    end
  end

  always_ff @(posedge clk) begin
    readp_row      <= {readp_row[1], read_row};
    readp_count[1] <= read_count;
    readp_count[2] <= readp_count[1];
    readp_index[1] <= read_index;
    readp_index[2] <= readp_index[1];
  end

  // LANE A FEED
  logic [31:0] a_sample;
  logic [3:0]  a_k;
  logic        a_high;

  if (LANES == 1) begin : g_a_one
    assign a_k    = readp_index[2];
    assign a_high = ~readp_index[2][3];
  end else begin : g_a_two
    assign a_k    = {1'b0, readp_index[2][2:0]};
    assign a_high = 1'b1;
  end

  always_comb begin
    if (readp_row[2]) begin
      a_sample = i2_sample(ram_p1_rdata, readp_count[2]);
    end else if (a_high) begin
      a_sample = {ram_p1_rdata[31:24], 8'h00, ram_p1_rdata[23:16], 8'h00};
    end else begin
      a_sample = {ram_p1_rdata[15:8], 8'h00, ram_p1_rdata[7:0], 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_tag   <= '0;
      a_re    <= '0;
      a_im    <= '0;
    end else begin
      a_valid <= readp_valid[2];
      a_first <= readp_valid[2] && readp_count[2] == 5'd0;
      a_tag   <= readp_valid[2] ? {readp_row[2] ? TAG_I2 : TAG_I1, 1'b0, a_k} : '0;
      a_re    <= readp_valid[2] ? a_sample[31:16] : '0;
      a_im    <= readp_valid[2] ? a_sample[15:0] : '0;
    end
  end

  // LANE B FEED
  // Lane B takes the lower half of each I1 word, and reads its I2 words through port 0.
  logic lane_b_read;

  if (LANES == 2) begin : g_b_feed
    logic [31:0] b_sample;

    always_comb begin
      if (readp_row[2]) begin
        b_sample = i2_sample(ram_p0_rdata, readp_count[2]);
      end else begin
        b_sample = {ram_p1_rdata[15:8], 8'h00, ram_p1_rdata[7:0], 8'h00};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        b_valid <= 1'b0;
        b_first <= 1'b0;
        b_tag   <= '0;
        b_re    <= '0;
        b_im    <= '0;
      end else begin
        b_valid <= readp_valid[2];
        b_first <= readp_valid[2] && readp_count[2] == 5'd0;
        b_tag   <= readp_valid[2] ? {readp_row[2] ? TAG_I2 : TAG_I1, 2'b01, readp_index[2][2:0]} : '0;
        b_re    <= readp_valid[2] ? b_sample[31:16] : '0;
        b_im    <= readp_valid[2] ? b_sample[15:0] : '0;
      end
    end

    assign lane_b_read = read_active & read_row;
  end else begin : g_b_none
    logic unused_port0;

    assign unused_port0 = ^ram_p0_rdata;
    assign b_valid      = 1'b0;
    assign b_first      = 1'b0;
    assign b_tag        = '0;
    assign b_re         = '0;
    assign b_im         = '0;
    assign lane_b_read  = 1'b0;
  end

  // R WRITES
  // Every R value takes four cycles to its write, because column 16 waits for the
  // read of R[0] that it is folded into.
  logic              rw_valid [1:4];
  logic [4:0]        rw_k [1:3];
  logic [4:0]        rw_l [1:3];
  logic signed [7:0] rw_re [1:3];
  logic signed [7:0] rw_im [1:3];
  logic              fold_read;
  logic [8:0]        rw_addr;
  logic [3:0]        rw_mask;
  logic [31:0]       rw_data;
  logic signed [7:0] fold_re;
  logic signed [7:0] fold_im;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 1; s <= 4; s++) begin
        rw_valid[s] <= 1'b0;
      end
    end else begin
      rw_valid[1] <= r_valid;
      for (int s = 2; s <= 4; s++) begin
        rw_valid[s] <= rw_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rw_k[1]  <= r_tag[9:5];
    rw_l[1]  <= r_tag[4:0];
    rw_re[1] <= r_re;
    rw_im[1] <= r_im;
    for (int s = 2; s <= 3; s++) begin
      rw_k[s]  <= rw_k[s-1];
      rw_l[s]  <= rw_l[s-1];
      rw_re[s] <= rw_re[s-1];
      rw_im[s] <= rw_im[s-1];
    end
  end

  assign fold_read = rw_valid[1] && rw_k[1] == 5'd16;
  assign fold_re   = $signed(ram_p1_rdata[31:24]) - rw_im[3];
  assign fold_im   = $signed(ram_p1_rdata[23:16]) + rw_re[3];

  always_ff @(posedge clk) begin
    rw_addr <= {1'b0, rw_k[3][2:0], rw_l[3]};
    if (rw_k[3] == 5'd16) begin
      rw_mask <= 4'b1100;
      rw_data <= {fold_re, fold_im, 16'h0000};
    end else if (!rw_k[3][3]) begin
      rw_mask <= 4'b1100;
      rw_data <= {rw_re[3], rw_im[3], 16'h0000};
    end else begin
      rw_mask <= 4'b0011;
      rw_data <= {16'h0000, rw_re[3], rw_im[3]};
    end
  end

  // G WRITES
  // Outputs n and n + 16 of an I1 frame leave on consecutive cycles, so the first
  // waits in a holding register. Lane B's word waits one more cycle, which puts
  // the two lanes' writes on alternate cycles.
  logic        ga_valid;
  logic        ga_pair;
  logic [8:0]  ga_addr;
  logic [15:0] ga_value;
  logic [15:0] ga_hold;
  logic        gb_write;
  logic [8:0]  gb_addr;
  logic [31:0] gb_word;

  logic unused_tag;

  assign unused_tag = ^{lane_a_tag[4], lane_b_tag[4]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ga_valid <= 1'b0;
    end else begin
      ga_valid <= lane_a_valid && lane_a_tag[7:5] == TAG_I1;
    end
  end

  always_ff @(posedge clk) begin
    ga_pair  <= lane_a_index[4];
    ga_addr  <= {1'b1, lane_a_tag[3:0], lane_a_index[3:0]};
    ga_value <= {g_value(lane_a_re), g_value(lane_a_im)};
    if (!ga_pair) begin
      ga_hold <= ga_value;
    end
  end

  if (LANES == 2) begin : g_gb
    logic        gb_valid;
    logic        gb_pair;
    logic [8:0]  gb_next_addr;
    logic [15:0] gb_value;
    logic [15:0] gb_hold;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        gb_valid <= 1'b0;
        gb_write <= 1'b0;
      end else begin
        gb_valid <= lane_b_valid && lane_b_tag[7:5] == TAG_I1;
        gb_write <= gb_valid & gb_pair;
      end
    end

    always_ff @(posedge clk) begin
      gb_pair      <= lane_b_index[4];
      gb_next_addr <= {1'b1, lane_b_tag[3:0], lane_b_index[3:0]};
      gb_value     <= {g_value(lane_b_re), g_value(lane_b_im)};
      if (!gb_pair) begin
        gb_hold <= gb_value;
      end
      gb_addr <= gb_next_addr;
      gb_word <= {gb_hold, gb_value};
    end
  end else begin : g_gb_none
    logic unused_lane_b;

    assign unused_lane_b = ^{lane_b_valid, lane_b_index, lane_b_tag[7:5], lane_b_tag[3:0], lane_b_re, lane_b_im};
    assign gb_write      = 1'b0;
    assign gb_addr       = '0;
    assign gb_word       = '0;
  end

  // PORT 0
  always_comb begin
    ram_p0_en    = 1'b0;
    ram_p0_we    = 1'b0;
    ram_p0_mask  = 4'hf;
    ram_p0_addr  = {1'b1, read_word, 1'b1, read_index[2:0]};
    ram_p0_wdata = '0;
    if (rw_valid[4]) begin
      ram_p0_en    = 1'b1;
      ram_p0_we    = 1'b1;
      ram_p0_mask  = rw_mask;
      ram_p0_addr  = rw_addr;
      ram_p0_wdata = rw_data;
    end else if (ga_valid && ga_pair) begin
      ram_p0_en    = 1'b1;
      ram_p0_we    = 1'b1;
      ram_p0_addr  = ga_addr;
      ram_p0_wdata = {ga_hold, ga_value};
    end else if (gb_write) begin
      ram_p0_en    = 1'b1;
      ram_p0_we    = 1'b1;
      ram_p0_addr  = gb_addr;
      ram_p0_wdata = gb_word;
    end else if (lane_b_read) begin
      ram_p0_en    = 1'b1;
    end
  end

  // PORT 1
  always_comb begin
    ram_p1_en = fold_read | read_active;
    if (fold_read) begin
      ram_p1_addr = {4'b0000, rw_l[1]};
    end else if (read_row) begin
      ram_p1_addr = {1'b1, read_word, (LANES == 1) ? read_index : {1'b0, read_index[2:0]}};
    end else begin
      ram_p1_addr = {1'b0, read_index[2:0], read_count};
    end
  end

endmodule
