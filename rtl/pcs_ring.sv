// Row-transform ring of one camera: addressing, unpack, along-track window and surface slots.
module pcs_ring #(
  parameter int CAMERA = 0,                     // 0 camera A, 1 camera B
  parameter int LANES  = 2
) (
  input  logic               clk,
  input  logic               reset_n,

  // SEQUENCER
  input  logic               cmd_valid,
  input  logic               cmd_row,           // 1 row pass, 0 column frame
  input  logic [4:0]         cmd_slot,          // row pass: slot to write, column: window slot W
  input  logic [4:0]         cmd_k,
  input  logic               nb_start,

  // INPUT UNIT
  output logic               rd_valid,
  output logic [4:0]         rd_col,
  input  logic signed [15:0] rd_re,
  input  logic signed [15:0] rd_im,
  output logic               pair_release,

  // TRANSPOSE SAMPLES
  input  logic               xpose_valid,
  input  logic               xpose_first,
  input  logic [7:0]         xpose_tag,
  input  logic signed [15:0] xpose_re,
  input  logic signed [15:0] xpose_im,

  // LANE INPUT
  output logic               lane_in_valid,
  output logic               lane_in_first,
  output logic               lane_in_inverse,
  output logic [7:0]         lane_in_tag,
  output logic signed [15:0] lane_in_re,
  output logic signed [15:0] lane_in_im,

  // SHARED LANE INPUT, ONE LANE
  output logic               share_valid,
  output logic               share_first,
  output logic [7:0]         share_tag,
  output logic signed [15:0] share_re,
  output logic signed [15:0] share_im,
  input  logic               alt_valid,
  input  logic               alt_first,
  input  logic [7:0]         alt_tag,
  input  logic signed [15:0] alt_re,
  input  logic signed [15:0] alt_im,

  // LANE OUTPUT
  input  logic               lane_out_valid,
  input  logic [4:0]         lane_out_index,
  input  logic [7:0]         lane_out_tag,
  input  logic signed [15:0] lane_out_re,
  input  logic signed [15:0] lane_out_im,

  // CROSS-POWER INPUT
  output logic               cp_valid,
  output logic [9:0]         cp_tag,
  output logic signed [15:0] cp_re,
  output logic signed [15:0] cp_im,

  // PEAK SEARCH
  output logic [1:0]         pk_valid,
  output logic [1:0][15:0]   pk_value,
  output logic [1:0][4:0]    pk_row,
  output logic [1:0][4:0]    pk_col,
  input  logic [4:0]         peak_row,
  input  logic [4:0]         peak_col,
  output logic               nb_valid,
  output logic [3:0]         nb_index,
  output logic signed [15:0] nb_value,
  input  logic               nb_alt_valid,
  input  logic [3:0]         nb_alt_index,
  input  logic signed [15:0] nb_alt_value,

  // MACRO 0, BINS 0 TO 15
  output logic               ram0_p0_en,
  output logic               ram0_p0_we,
  output logic [3:0]         ram0_p0_mask,
  output logic [8:0]         ram0_p0_addr,
  output logic [31:0]        ram0_p0_wdata,
  output logic               ram0_p1_en,
  output logic [8:0]         ram0_p1_addr,
  input  logic [31:0]        ram0_p1_rdata,

  // MACRO 1, BINS 16 TO 31
  output logic               ram1_p0_en,
  output logic               ram1_p0_we,
  output logic [3:0]         ram1_p0_mask,
  output logic [8:0]         ram1_p0_addr,
  output logic [31:0]        ram1_p0_wdata,
  output logic               ram1_p1_en,
  output logic [8:0]         ram1_p1_addr,
  input  logic [31:0]        ram1_p1_rdata
);

  localparam logic [2:0] TAG_ROW_A = 3'd1;
  localparam logic [2:0] TAG_ROW_B = 3'd2;
  localparam logic [2:0] TAG_COL_A = 3'd3;
  localparam logic [2:0] TAG_COL_B = 3'd4;
  localparam logic [2:0] TAG_I2    = 3'd6;
  localparam logic [2:0] OWN_ROW   = (CAMERA == 0) ? TAG_ROW_A : TAG_ROW_B;
  localparam logic [2:0] OWN_COL   = (CAMERA == 0) ? TAG_COL_A : TAG_COL_B;
  localparam bit SPECTRUM   = (LANES == 1) && (CAMERA == 0);
  localparam int CP_DELAY   = (LANES == 1) ? 4 : 1;   // lane output to cross-power input
  localparam logic CAMERA_BIT = 1'(CAMERA);
  localparam logic [4:0] SURFACE_OFFSET  = 5'd20;
  localparam logic [4:0] SPECTRUM_OFFSET = 5'd28;

  function automatic logic [7:0] window_weight(input logic [4:0] row);
    case (row)
      5'd0, 5'd31:  window_weight = 8'd1;
      5'd1, 5'd30:  window_weight = 8'd5;
      5'd2, 5'd29:  window_weight = 8'd15;
      5'd3, 5'd28:  window_weight = 8'd29;
      5'd4, 5'd27:  window_weight = 8'd47;
      5'd5, 5'd26:  window_weight = 8'd67;
      5'd6, 5'd25:  window_weight = 8'd90;
      5'd7, 5'd24:  window_weight = 8'd115;
      5'd8, 5'd23:  window_weight = 8'd140;
      5'd9, 5'd22:  window_weight = 8'd165;
      5'd10, 5'd21: window_weight = 8'd188;
      5'd11, 5'd20: window_weight = 8'd208;
      5'd12, 5'd19: window_weight = 8'd226;
      5'd13, 5'd18: window_weight = 8'd240;
      5'd14, 5'd17: window_weight = 8'd250;
      default:      window_weight = 8'd254;
    endcase
  endfunction

  function automatic logic signed [15:0] halve_sat(input logic signed [17:0] sum);
    logic signed [17:0] half;
    half = (sum + 18'sd1) >>> 1;
    if (half > 18'sd32767) begin
      halve_sat = 16'sh7fff;
    end else if (half < -18'sd32768) begin
      halve_sat = 16'sh8000;
    end else begin
      halve_sat = half[15:0];
    end
  endfunction

  // ROW PASS
  // The first read waits three cycles and the input unit answers two cycles after
  // each read, so that every source reaches the lane seven cycles after its command.
  logic [2:0] row_delay;
  logic [4:0] row_slot_delay [3];
  logic [4:0] row_slot;
  logic [1:0] row_data_valid;
  logic [1:0] row_data_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_delay      <= '0;
      rd_valid       <= 1'b0;
      rd_col         <= '0;
      pair_release   <= 1'b0;
      row_data_valid <= '0;
      row_data_first <= '0;
      row_slot       <= '0;
    end else begin
      row_delay      <= {row_delay[1:0], cmd_valid & cmd_row};
      pair_release   <= rd_valid && rd_col == 5'd31;
      row_data_valid <= {row_data_valid[0], rd_valid};
      row_data_first <= {row_data_first[0], rd_valid && rd_col == 5'd0};
      if (row_delay[2]) begin
        rd_valid <= 1'b1;
        rd_col   <= '0;
        row_slot <= row_slot_delay[2];
      end else if (rd_valid) begin
        rd_valid <= rd_col != 5'd31;
        rd_col   <= rd_col + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_slot_delay[0] <= cmd_slot;
    for (int s = 1; s < 3; s++) begin
      row_slot_delay[s] <= row_slot_delay[s-1];
    end
  end

  // COLUMN READS
  logic       col_active;
  logic [4:0] col_count;
  logic [4:0] col_k;
  logic [4:0] window_slot;
  logic [4:0] surface_slot;
  logic [4:0] spectrum_slot;
  logic [4:0] col_read_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_active    <= 1'b0;
      col_count     <= '0;
      col_k         <= '0;
      window_slot   <= '0;
      surface_slot  <= '0;
      spectrum_slot <= '0;
    end else begin
      if (cmd_valid && !cmd_row) begin
        col_active    <= 1'b1;
        col_count     <= '0;
        col_k         <= cmd_k;
        window_slot   <= cmd_slot;
        surface_slot  <= cmd_slot + SURFACE_OFFSET;
        spectrum_slot <= cmd_slot + SPECTRUM_OFFSET;
      end else if (col_active) begin
        col_active <= col_count != 5'd31;
        col_count  <= col_count + 5'd1;
      end
    end
  end

  assign col_read_slot = window_slot + {1'b0, col_count[4:1]};

  // COLUMN PIPELINE
  // Stages 1 and 2 wait for the read data, stage 3 picks the row for the multiplier
  // and stage 4 holds its partial products.
  logic [4:1]      colp_valid;
  logic [4:0]      colp_count [1:4];
  logic [4:0]      colp_k [1:4];
  logic            bin_high;                     // bin 16, read from macro 1
  logic            partner_low;                  // bin 0, its own partner in macro 0

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      colp_valid <= '0;
    end else begin
      colp_valid <= {colp_valid[3:1], col_active};
    end
  end

  always_ff @(posedge clk) begin
    colp_count[1] <= col_count;
    colp_k[1]     <= col_k;
    for (int s = 2; s <= 4; s++) begin
      colp_count[s] <= colp_count[s-1];
      colp_k[s]     <= colp_k[s-1];
    end
    bin_high    <= colp_k[1] == 5'd16;
    partner_low <= colp_k[1] == 5'd0;
  end

  // UNPACK
  // Bins 0 and 16 are their own partners, so both operands then come from one macro.
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;

  always_comb begin
    if (bin_high) begin
      bin_re = ram1_p1_rdata[31:16];
      bin_im = ram1_p1_rdata[15:0];
    end else begin
      bin_re = ram0_p1_rdata[31:16];
      bin_im = ram0_p1_rdata[15:0];
    end
    if (partner_low) begin
      partner_re = ram0_p1_rdata[31:16];
      partner_im = ram0_p1_rdata[15:0];
    end else begin
      partner_re = ram1_p1_rdata[31:16];
      partner_im = ram1_p1_rdata[15:0];
    end
  end

  // The even row goes straight to the multiplier and the odd row follows a cycle later.
  always_ff @(posedge clk) begin
    if (colp_valid[2] && !colp_count[2][0]) begin
      row_re  <= halve_sat(18'(bin_re) + 18'(partner_re));
      row_im  <= halve_sat(18'(bin_im) - 18'(partner_im));
      next_re <= halve_sat(18'(bin_im) + 18'(partner_im));
      next_im <= halve_sat(18'(partner_re) - 18'(bin_re));
    end else begin
      row_re <= next_re;
      row_im <= next_im;
    end
  end

  // ALONG-TRACK WINDOW
  // The 16 x 8 product is split at bit 4 of the weight over two stages, and the
  // weight is looked up a cycle ahead to keep the table off the multiplier path.
  logic [7:0]         weight;
  logic signed [20:0] low_re;
  logic signed [20:0] low_im;
  logic signed [20:0] high_re;
  logic signed [20:0] high_im;
  logic signed [24:0] scaled_re;
  logic signed [24:0] scaled_im;
  logic               col_sample_valid;
  logic               col_sample_first;
  logic [4:0]         col_sample_k;
  logic signed [15:0] col_sample_re;
  logic signed [15:0] col_sample_im;
  logic               unused_bits;

  always_ff @(posedge clk) begin
    weight  <= window_weight(colp_count[2]);
    low_re  <= 21'(row_re) * $signed(21'(weight[3:0]));
    low_im  <= 21'(row_im) * $signed(21'(weight[3:0]));
    high_re <= 21'(row_re) * $signed(21'(weight[7:4]));
    high_im <= 21'(row_im) * $signed(21'(weight[7:4]));
  end

  assign scaled_re   = 25'(high_re) * 25'sd16 + 25'(low_re) + 25'sd128;
  assign scaled_im   = 25'(high_im) * 25'sd16 + 25'(low_im) + 25'sd128;
  assign unused_bits = ^{scaled_re[24], scaled_re[7:0], scaled_im[24], scaled_im[7:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_sample_valid <= 1'b0;
      col_sample_first <= 1'b0;
    end else begin
      col_sample_valid <= colp_valid[4];
      col_sample_first <= colp_valid[4] && colp_count[4] == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    col_sample_k  <= colp_k[4];
    col_sample_re <= scaled_re[23:8];
    col_sample_im <= scaled_im[23:8];
  end

  // LANE INPUT
  always_comb begin
    share_valid = row_data_valid[1] | col_sample_valid;
    if (row_data_valid[1]) begin
      share_first = row_data_first[1];
      share_tag   = {OWN_ROW, row_slot};
      share_re    = rd_re;
      share_im    = rd_im;
    end else if (col_sample_valid) begin
      share_first = col_sample_first;
      share_tag   = {OWN_COL, col_sample_k};
      share_re    = col_sample_re;
      share_im    = col_sample_im;
    end else begin
      share_first = 1'b0;
      share_tag   = '0;
      share_re    = '0;
      share_im    = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_in_valid   <= 1'b0;
      lane_in_first   <= 1'b0;
      lane_in_inverse <= 1'b0;
      lane_in_tag     <= '0;
      lane_in_re      <= '0;
      lane_in_im      <= '0;
    end else if (share_valid) begin
      lane_in_valid   <= 1'b1;
      lane_in_first   <= share_first;
      lane_in_inverse <= 1'b0;
      lane_in_tag     <= share_tag;
      lane_in_re      <= share_re;
      lane_in_im      <= share_im;
    end else if (xpose_valid) begin
      lane_in_valid   <= 1'b1;
      lane_in_first   <= xpose_first;
      lane_in_inverse <= 1'b1;
      lane_in_tag     <= xpose_tag;
      lane_in_re      <= xpose_re;
      lane_in_im      <= xpose_im;
    end else if (SPECTRUM && alt_valid) begin
      lane_in_valid   <= 1'b1;
      lane_in_first   <= alt_first;
      lane_in_inverse <= 1'b0;
      lane_in_tag     <= alt_tag;
      lane_in_re      <= alt_re;
      lane_in_im      <= alt_im;
    end else begin
      lane_in_valid   <= 1'b0;
      lane_in_first   <= 1'b0;
      lane_in_inverse <= 1'b0;
      lane_in_tag     <= '0;
      lane_in_re      <= '0;
      lane_in_im      <= '0;
    end
  end

  // LANE OUTPUT REGISTERS
  logic               out_valid;
  logic [4:0]         out_index;
  logic [7:0]         out_tag;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic               out_row;
  logic               out_col;
  logic               out_other_col;
  logic               out_surface;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_tag   <= '0;
      out_re    <= '0;
      out_im    <= '0;
    end else begin
      out_valid <= lane_out_valid;
      out_index <= lane_out_index;
      out_tag   <= lane_out_tag;
      out_re    <= lane_out_re;
      out_im    <= lane_out_im;
    end
  end

  assign out_row       = out_valid && out_tag[7:5] == OWN_ROW;
  assign out_col       = out_valid && out_tag[7:5] == OWN_COL;
  assign out_other_col = out_valid && out_tag[7:5] == TAG_COL_B;
  assign out_surface   = out_valid && out_tag[7:5] == TAG_I2 && out_tag[3] == CAMERA_BIT;

  // RING WRITES
  // Row transforms, surface rows and, with one lane, camera A's column spectrum all
  // leave the lane one at a time, so port 0 takes them in turn.
  logic       write_valid;
  logic [4:0] write_slot;

  always_comb begin
    write_valid = out_row | out_surface | (SPECTRUM & out_col);
    if (out_row) begin
      write_slot = out_tag[4:0];
    end else if (out_surface) begin
      write_slot = surface_slot + {2'b00, out_tag[2:0]};
    end else begin
      write_slot = spectrum_slot;
    end
  end

  assign ram0_p0_en    = write_valid & ~out_index[4];
  assign ram1_p0_en    = write_valid & out_index[4];
  assign ram0_p0_we    = 1'b1;
  assign ram1_p0_we    = 1'b1;
  assign ram0_p0_mask  = 4'hf;
  assign ram1_p0_mask  = 4'hf;
  assign ram0_p0_addr  = {write_slot, out_index[3:0]};
  assign ram1_p0_addr  = {write_slot, out_index[3:0]};
  assign ram0_p0_wdata = {out_re, out_im};
  assign ram1_p0_wdata = {out_re, out_im};

  // PEAK SEARCH FEED
  assign pk_valid    = {2{out_surface}};
  assign pk_value[0] = out_re;
  assign pk_value[1] = out_im;
  assign pk_row[0]   = {1'b0, out_tag[3:0]};
  assign pk_row[1]   = {1'b1, out_tag[3:0]};
  assign pk_col[0]   = out_index;
  assign pk_col[1]   = out_index;

  // NEIGHBOURHOOD READS
  logic       nb_active;
  logic [3:0] nb_count;
  logic [4:0] nb_center_row;
  logic [4:0] nb_center_col;
  logic [4:0] nb_row;
  logic [4:0] nb_col;
  logic       nb_read;
  logic [8:0] nb_addr;
  logic       nb_macro;
  logic [3:0] nb_read_index;
  logic       nb_read_low;
  logic [2:1] nbp_valid;
  logic [3:0] nbp_index [1:2];
  logic [2:1] nbp_macro;
  logic [2:1] nbp_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nb_active <= 1'b0;
      nb_count  <= '0;
    end else begin
      if (nb_start) begin
        nb_active <= 1'b1;
        nb_count  <= '0;
      end else if (nb_active) begin
        nb_active <= nb_count != 4'd8;
        nb_count  <= nb_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nb_start) begin
      nb_center_row <= peak_row;
      nb_center_col <= peak_col;
    end
  end

  always_comb begin
    case (nb_count)
      4'd0, 4'd1, 4'd2: nb_row = nb_center_row - 5'd1;
      4'd3, 4'd4, 4'd5: nb_row = nb_center_row;
      default:          nb_row = nb_center_row + 5'd1;
    endcase
    case (nb_count)
      4'd0, 4'd3, 4'd6: nb_col = nb_center_col - 5'd1;
      4'd1, 4'd4, 4'd7: nb_col = nb_center_col;
      default:          nb_col = nb_center_col + 5'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nb_read <= 1'b0;
    end else begin
      nb_read <= nb_active && nb_row[3] == CAMERA_BIT;
    end
  end

  always_ff @(posedge clk) begin
    nb_addr       <= {surface_slot + {2'b00, nb_row[2:0]}, nb_col[3:0]};
    nb_macro      <= nb_col[4];
    nb_read_index <= nb_count;
    nb_read_low   <= nb_row[4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nbp_valid <= '0;
    end else begin
      nbp_valid <= {nbp_valid[1], nb_read};
    end
  end

  always_ff @(posedge clk) begin
    nbp_index[1] <= nb_read_index;
    nbp_index[2] <= nbp_index[1];
    nbp_macro    <= {nbp_macro[1], nb_macro};
    nbp_low      <= {nbp_low[1], nb_read_low};
  end

  // NEIGHBOURHOOD VALUES
  logic               nb_own_valid;
  logic [3:0]         nb_own_index;
  logic signed [15:0] nb_own_value;
  logic [31:0]        nb_word;

  assign nb_word = nbp_macro[2] ? ram1_p1_rdata : ram0_p1_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nb_own_valid <= 1'b0;
      nb_own_index <= '0;
      nb_own_value <= '0;
    end else begin
      nb_own_valid <= nbp_valid[2];
      nb_own_index <= nbp_valid[2] ? nbp_index[2] : '0;
      if (!nbp_valid[2]) begin
        nb_own_value <= '0;
      end else if (nbp_low[2]) begin
        nb_own_value <= nb_word[15:0];
      end else begin
        nb_own_value <= nb_word[31:16];
      end
    end
  end

  // Ring A merges ring B's values, so one stream reaches the peak search.
  if (CAMERA == 0) begin : g_nb_merge
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        nb_valid <= 1'b0;
        nb_index <= '0;
        nb_value <= '0;
      end else if (nb_own_valid) begin
        nb_valid <= 1'b1;
        nb_index <= nb_own_index;
        nb_value <= nb_own_value;
      end else begin
        nb_valid <= nb_alt_valid;
        nb_index <= nb_alt_index;
        nb_value <= nb_alt_value;
      end
    end
  end else begin : g_nb_pass
    logic unused_alt;

    assign unused_alt = ^{nb_alt_valid, nb_alt_index, nb_alt_value};
    assign nb_valid = nb_own_valid;
    assign nb_index = nb_own_index;
    assign nb_value = nb_own_value;
  end

  // SPECTRUM READS, ONE LANE
  // Camera A's bins l and l + 16 share an address, so one read on every second
  // output of camera B's column serves two bins. These reads fall on the other
  // parity from the column reads because every F frame starts on a 32-cycle grid
  // and the frame lead is odd.
  logic spectrum_read;

  assign spectrum_read = SPECTRUM && out_other_col && !out_index[4];

  // READ PORT
  always_comb begin
    ram0_p1_en   = 1'b0;
    ram1_p1_en   = 1'b0;
    ram0_p1_addr = {col_read_slot, col_k[3:0]};
    ram1_p1_addr = {col_read_slot, 4'(5'd16 - col_k)};
    if (col_active && !col_count[0]) begin
      ram0_p1_en = 1'b1;
      ram1_p1_en = 1'b1;
    end else if (nb_read) begin
      ram0_p1_en   = ~nb_macro;
      ram1_p1_en   = nb_macro;
      ram0_p1_addr = nb_addr;
      ram1_p1_addr = nb_addr;
    end else if (spectrum_read) begin
      ram0_p1_en   = 1'b1;
      ram1_p1_en   = 1'b1;
      ram0_p1_addr = {spectrum_slot, out_index[3:0]};
      ram1_p1_addr = {spectrum_slot, out_index[3:0]};
    end
  end

  // CROSS-POWER FEED
  if (SPECTRUM) begin : g_cp_spectrum
    // Camera A's value comes back from the spectrum slot, three and four cycles after
    // the first of the two outputs of camera B that it pairs with.
    logic [2:1]  cpd_valid;
    logic [9:0]  cpd_tag [1:2];
    logic [2:1]  spectrum_data;
    logic [31:0] spectrum_high;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cpd_valid     <= '0;
        spectrum_data <= '0;
        cp_valid      <= 1'b0;
        cp_tag        <= '0;
        cp_re         <= '0;
        cp_im         <= '0;
      end else begin
        cpd_valid     <= {cpd_valid[1], out_other_col};
        spectrum_data <= {spectrum_data[1], spectrum_read};
        cp_valid      <= cpd_valid[2];
        cp_tag        <= cpd_valid[2] ? cpd_tag[2] : '0;
        if (!cpd_valid[2]) begin
          cp_re <= '0;
          cp_im <= '0;
        end else if (spectrum_data[2]) begin
          cp_re <= ram0_p1_rdata[31:16];
          cp_im <= ram0_p1_rdata[15:0];
        end else begin
          cp_re <= spectrum_high[31:16];
          cp_im <= spectrum_high[15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      cpd_tag[1] <= {out_tag[4:0], out_index};
      cpd_tag[2] <= cpd_tag[1];
      if (spectrum_data[2]) begin
        spectrum_high <= ram1_p1_rdata;
      end
    end
  end else if (CP_DELAY > 1) begin : g_cp_delay
    localparam int STAGES = CP_DELAY - 2;
    logic [STAGES:1] cpd_valid;
    logic [9:0]      cpd_tag [1:STAGES];
    logic [31:0]     cpd_data [1:STAGES];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cpd_valid <= '0;
        cp_valid  <= 1'b0;
        cp_tag    <= '0;
        cp_re     <= '0;
        cp_im     <= '0;
      end else begin
        cpd_valid <= {cpd_valid[STAGES-1:1], out_col};
        cp_valid  <= cpd_valid[STAGES];
        cp_tag    <= cpd_valid[STAGES] ? cpd_tag[STAGES] : '0;
        cp_re     <= cpd_valid[STAGES] ? cpd_data[STAGES][31:16] : '0;
        cp_im     <= cpd_valid[STAGES] ? cpd_data[STAGES][15:0] : '0;
      end
    end

    always_ff @(posedge clk) begin
      cpd_tag[1]  <= {out_tag[4:0], out_index};
      cpd_data[1] <= {out_re, out_im};
      for (int s = 2; s <= STAGES; s++) begin
        cpd_tag[s]  <= cpd_tag[s-1];
        cpd_data[s] <= cpd_data[s-1];
      end
    end
  end else begin : g_cp_direct
    assign cp_valid = out_col;
    assign cp_tag   = {out_tag[4:0], out_index};
    assign cp_re    = out_re;
    assign cp_im    = out_im;
  end

endmodule
