// Self-checking bench of the sequencer, rings and transpose with the lanes, cross-power and peak search.
`timescale 1ns / 1ps
module tb_engine;

  parameter int    LANES     = 2;
  parameter string VECTORS   = "build/engine/v2";
  parameter int    MAX_CYCLE = 200000;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [31:0] cycle = '0;
  logic [9:0]  region_enable;
  logic [9:0]  gclk;

  always #6.6665 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 32'd1;
  end

  initial begin
    repeat (8) @(posedge clk);
    reset_n <= 1'b1;
  end

  // REGION CLOCKS
  for (genvar r = 0; r < 10; r++) begin : g_gate
    pcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (region_enable[r]),
      .test_enable (1'b0),
      .gclk        (gclk[r])
    );
  end

  // CAMERAS AND INPUT UNITS
  logic               clk_pix_a = 1'b0;
  logic               clk_pix_b = 1'b0;
  logic [7:0]         cam_a_data, cam_b_data;
  logic               cam_a_valid, cam_b_valid;
  logic               cam_a_line_start, cam_b_line_start;
  logic               cam_a_frame_start, cam_b_frame_start;
  int                 a_sent, b_sent;
  logic               a_fifo_not_empty, b_fifo_not_empty;
  logic               a_busy, b_busy;
  logic               a_pix_valid, b_pix_valid;
  logic [7:0]         a_pix_data, b_pix_data;
  logic [5:0]         a_pix_col, b_pix_col;
  logic               a_pix_line_start, b_pix_line_start;
  logic               a_pix_frame_start, b_pix_frame_start;
  logic               a_line_end, b_line_end;
  logic [15:0]        a_line_number, b_line_number;
  logic               a_pair_ready, b_pair_ready;
  logic [14:0]        a_pair_m, b_pair_m;
  logic               a_rd_valid, b_rd_valid;
  logic [4:0]         a_rd_col, b_rd_col;
  logic signed [15:0] a_rd_re, a_rd_im, b_rd_re, b_rd_im;
  logic               a_pair_release, b_pair_release;
  logic               a_resync, b_resync;
  logic               a_overflow, b_overflow;

  always #5.882 clk_pix_a = ~clk_pix_a;
  always #5.95 clk_pix_b = ~clk_pix_b;

  engine_camera #(
    .LINE_FILE  ({VECTORS, "/lines_a.hex"}),
    .PIXEL_FILE ({VECTORS, "/pixels_a.hex"})
  ) u_camera_a (
    .clk_pix (clk_pix_a), .cycle (cycle), .cam_data (cam_a_data), .cam_valid (cam_a_valid),
    .cam_line_start (cam_a_line_start), .cam_frame_start (cam_a_frame_start), .lines_sent (a_sent)
  );

  engine_camera #(
    .LINE_FILE  ({VECTORS, "/lines_b.hex"}),
    .PIXEL_FILE ({VECTORS, "/pixels_b.hex"})
  ) u_camera_b (
    .clk_pix (clk_pix_b), .cycle (cycle), .cam_data (cam_b_data), .cam_valid (cam_b_valid),
    .cam_line_start (cam_b_line_start), .cam_frame_start (cam_b_frame_start), .lines_sent (b_sent)
  );

  pcs_input u_input_a (
    .clk_pix (clk_pix_a), .rst_pix_n (reset_n), .cam_data (cam_a_data), .cam_valid (cam_a_valid),
    .cam_line_start (cam_a_line_start), .cam_frame_start (cam_a_frame_start),
    .clk_core (clk), .clk_region (gclk[6]), .rst_core_n (reset_n), .test_mode (1'b0),
    .region_enable (region_enable[6]),
    .fifo_not_empty (a_fifo_not_empty), .busy (a_busy), .pix_valid (a_pix_valid),
    .pix_data (a_pix_data), .pix_col (a_pix_col), .pix_line_start (a_pix_line_start),
    .pix_frame_start (a_pix_frame_start), .line_end (a_line_end), .line_number (a_line_number),
    .pair_ready (a_pair_ready), .pair_m (a_pair_m), .rd_valid (a_rd_valid), .rd_col (a_rd_col),
    .rd_re (a_rd_re), .rd_im (a_rd_im), .pair_release (a_pair_release), .resync (a_resync),
    .fifo_overflow (a_overflow)
  );

  pcs_input u_input_b (
    .clk_pix (clk_pix_b), .rst_pix_n (reset_n), .cam_data (cam_b_data), .cam_valid (cam_b_valid),
    .cam_line_start (cam_b_line_start), .cam_frame_start (cam_b_frame_start),
    .clk_core (clk), .clk_region (gclk[7]), .rst_core_n (reset_n), .test_mode (1'b0),
    .region_enable (region_enable[7]),
    .fifo_not_empty (b_fifo_not_empty), .busy (b_busy), .pix_valid (b_pix_valid),
    .pix_data (b_pix_data), .pix_col (b_pix_col), .pix_line_start (b_pix_line_start),
    .pix_frame_start (b_pix_frame_start), .line_end (b_line_end), .line_number (b_line_number),
    .pair_ready (b_pair_ready), .pair_m (b_pair_m), .rd_valid (b_rd_valid), .rd_col (b_rd_col),
    .rd_re (b_rd_re), .rd_im (b_rd_im), .pair_release (b_pair_release), .resync (b_resync),
    .fifo_overflow (b_overflow)
  );

  always @(posedge clk) begin
    if (reset_n && (a_overflow || b_overflow)) begin
      $error("input FIFO overflow in cycle %0d", cycle);
    end
  end

  // SEQUENCER
  logic       ring_a_cmd_valid, ring_a_cmd_row, ring_b_cmd_valid, ring_b_cmd_row;
  logic [4:0] ring_a_cmd_slot, ring_a_cmd_k, ring_b_cmd_slot, ring_b_cmd_k;
  logic       xpose_cmd_valid, xpose_cmd_row;
  logic [3:0] xpose_cmd_index;
  logic       peak_start, nb_start, result_valid;
  logic       est_pending, window_full;
  logic [15:0] est_line;

  pcs_sequencer #(.LANES (LANES)) u_sequencer (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .est_enable (1'b1),
    .in_a_fifo_not_empty (a_fifo_not_empty), .in_a_busy (a_busy), .in_a_pix_valid (a_pix_valid),
    .in_a_pix_frame_start (a_pix_frame_start), .in_a_line_end (a_line_end),
    .in_a_line_number (a_line_number), .in_a_pair_ready (a_pair_ready), .in_a_pair_m (a_pair_m),
    .in_a_resync (a_resync),
    .in_b_fifo_not_empty (b_fifo_not_empty), .in_b_busy (b_busy), .in_b_pix_valid (b_pix_valid),
    .in_b_pix_frame_start (b_pix_frame_start), .in_b_line_end (b_line_end),
    .in_b_line_number (b_line_number), .in_b_pair_ready (b_pair_ready), .in_b_pair_m (b_pair_m),
    .in_b_resync (b_resync),
    .hist_busy (1'b0), .blend_busy (1'b0),
    .ring_a_cmd_valid (ring_a_cmd_valid), .ring_a_cmd_row (ring_a_cmd_row),
    .ring_a_cmd_slot (ring_a_cmd_slot), .ring_a_cmd_k (ring_a_cmd_k),
    .ring_b_cmd_valid (ring_b_cmd_valid), .ring_b_cmd_row (ring_b_cmd_row),
    .ring_b_cmd_slot (ring_b_cmd_slot), .ring_b_cmd_k (ring_b_cmd_k),
    .xpose_cmd_valid (xpose_cmd_valid), .xpose_cmd_row (xpose_cmd_row),
    .xpose_cmd_index (xpose_cmd_index), .peak_start (peak_start), .nb_start (nb_start),
    .peak_result_valid (result_valid), .est_pending (est_pending), .window_full (window_full),
    .est_line (est_line), .region_enable (region_enable)
  );

  // LANES
  logic               la_in_valid, la_in_first, la_in_inverse, lb_in_valid, lb_in_first, lb_in_inverse;
  logic [7:0]         la_in_tag, lb_in_tag;
  logic signed [15:0] la_in_re, la_in_im, lb_in_re, lb_in_im;
  logic               la_out_valid, la_out_first, lb_out_valid, lb_out_first;
  logic [4:0]         la_out_index, lb_out_index;
  logic [7:0]         la_out_tag, lb_out_tag;
  logic signed [15:0] la_out_re, la_out_im, lb_out_re, lb_out_im;

  pcs_fft_lane u_lane_a (
    .clk (gclk[0]), .reset_n (reset_n), .in_valid (la_in_valid), .in_first (la_in_first),
    .in_inverse (la_in_inverse), .in_tag (la_in_tag), .in_re (la_in_re), .in_im (la_in_im),
    .out_valid (la_out_valid), .out_first (la_out_first), .out_index (la_out_index),
    .out_tag (la_out_tag), .out_re (la_out_re), .out_im (la_out_im)
  );

  if (LANES == 2) begin : g_lane_b
    pcs_fft_lane u_lane_b (
      .clk (gclk[1]), .reset_n (reset_n), .in_valid (lb_in_valid), .in_first (lb_in_first),
      .in_inverse (lb_in_inverse), .in_tag (lb_in_tag), .in_re (lb_in_re), .in_im (lb_in_im),
      .out_valid (lb_out_valid), .out_first (lb_out_first), .out_index (lb_out_index),
      .out_tag (lb_out_tag), .out_re (lb_out_re), .out_im (lb_out_im)
    );
  end else begin : g_lane_b_alias
    assign lb_out_valid = la_out_valid;
    assign lb_out_first = la_out_first;
    assign lb_out_index = la_out_index;
    assign lb_out_tag   = la_out_tag;
    assign lb_out_re    = la_out_re;
    assign lb_out_im    = la_out_im;
  end

  // RINGS
  logic               share_valid, share_first;
  logic [7:0]         share_tag;
  logic signed [15:0] share_re, share_im;
  logic               unused_share_valid, unused_share_first;
  logic [7:0]         unused_share_tag;
  logic signed [15:0] unused_share_re, unused_share_im;
  logic               xa_valid, xa_first, xb_valid, xb_first;
  logic [7:0]         xa_tag, xb_tag;
  logic signed [15:0] xa_re, xa_im, xb_re, xb_im;
  logic               cpa_valid, cpb_valid;
  logic [9:0]         cpa_tag, cpb_tag;
  logic signed [15:0] cpa_re, cpa_im, cpb_re, cpb_im;
  logic [1:0]         pka_valid, pkb_valid;
  logic [1:0][15:0]   pka_value, pkb_value;
  logic [1:0][4:0]    pka_row, pkb_row, pka_col, pkb_col;
  logic [4:0]         peak_row, peak_col;
  logic               nba_valid, nbb_valid;
  logic [3:0]         nba_index, nbb_index;
  logic signed [15:0] nba_value, nbb_value;

  logic               ra0_p0_en, ra0_p0_we, ra0_p1_en, ra1_p0_en, ra1_p0_we, ra1_p1_en;
  logic [3:0]         ra0_p0_mask, ra1_p0_mask;
  logic [8:0]         ra0_p0_addr, ra0_p1_addr, ra1_p0_addr, ra1_p1_addr;
  logic [31:0]        ra0_p0_wdata, ra0_p1_rdata, ra1_p0_wdata, ra1_p1_rdata, ra0_p0_rdata, ra1_p0_rdata;
  logic               rb0_p0_en, rb0_p0_we, rb0_p1_en, rb1_p0_en, rb1_p0_we, rb1_p1_en;
  logic [3:0]         rb0_p0_mask, rb1_p0_mask;
  logic [8:0]         rb0_p0_addr, rb0_p1_addr, rb1_p0_addr, rb1_p1_addr;
  logic [31:0]        rb0_p0_wdata, rb0_p1_rdata, rb1_p0_wdata, rb1_p1_rdata, rb0_p0_rdata, rb1_p0_rdata;

  pcs_ring #(.CAMERA (0), .LANES (LANES)) u_ring_ctl_a (
    .clk (gclk[2]), .reset_n (reset_n),
    .cmd_valid (ring_a_cmd_valid), .cmd_row (ring_a_cmd_row), .cmd_slot (ring_a_cmd_slot),
    .cmd_k (ring_a_cmd_k), .nb_start (nb_start),
    .rd_valid (a_rd_valid), .rd_col (a_rd_col), .rd_re (a_rd_re), .rd_im (a_rd_im),
    .pair_release (a_pair_release),
    .xpose_valid (xa_valid), .xpose_first (xa_first), .xpose_tag (xa_tag), .xpose_re (xa_re),
    .xpose_im (xa_im),
    .lane_in_valid (la_in_valid), .lane_in_first (la_in_first), .lane_in_inverse (la_in_inverse),
    .lane_in_tag (la_in_tag), .lane_in_re (la_in_re), .lane_in_im (la_in_im),
    .share_valid (unused_share_valid), .share_first (unused_share_first), .share_tag (unused_share_tag),
    .share_re (unused_share_re), .share_im (unused_share_im),
    .alt_valid (share_valid), .alt_first (share_first), .alt_tag (share_tag), .alt_re (share_re),
    .alt_im (share_im),
    .lane_out_valid (la_out_valid), .lane_out_index (la_out_index), .lane_out_tag (la_out_tag),
    .lane_out_re (la_out_re), .lane_out_im (la_out_im),
    .cp_valid (cpa_valid), .cp_tag (cpa_tag), .cp_re (cpa_re), .cp_im (cpa_im),
    .pk_valid (pka_valid), .pk_value (pka_value), .pk_row (pka_row), .pk_col (pka_col),
    .peak_row (peak_row), .peak_col (peak_col),
    .nb_valid (nba_valid), .nb_index (nba_index), .nb_value (nba_value),
    .nb_alt_valid (nbb_valid), .nb_alt_index (nbb_index), .nb_alt_value (nbb_value),
    .ram0_p0_en (ra0_p0_en), .ram0_p0_we (ra0_p0_we), .ram0_p0_mask (ra0_p0_mask),
    .ram0_p0_addr (ra0_p0_addr), .ram0_p0_wdata (ra0_p0_wdata), .ram0_p1_en (ra0_p1_en),
    .ram0_p1_addr (ra0_p1_addr), .ram0_p1_rdata (ra0_p1_rdata),
    .ram1_p0_en (ra1_p0_en), .ram1_p0_we (ra1_p0_we), .ram1_p0_mask (ra1_p0_mask),
    .ram1_p0_addr (ra1_p0_addr), .ram1_p0_wdata (ra1_p0_wdata), .ram1_p1_en (ra1_p1_en),
    .ram1_p1_addr (ra1_p1_addr), .ram1_p1_rdata (ra1_p1_rdata)
  );

  pcs_ring #(.CAMERA (1), .LANES (LANES)) u_ring_ctl_b (
    .clk (gclk[3]), .reset_n (reset_n),
    .cmd_valid (ring_b_cmd_valid), .cmd_row (ring_b_cmd_row), .cmd_slot (ring_b_cmd_slot),
    .cmd_k (ring_b_cmd_k), .nb_start (nb_start),
    .rd_valid (b_rd_valid), .rd_col (b_rd_col), .rd_re (b_rd_re), .rd_im (b_rd_im),
    .pair_release (b_pair_release),
    .xpose_valid (xb_valid), .xpose_first (xb_first), .xpose_tag (xb_tag), .xpose_re (xb_re),
    .xpose_im (xb_im),
    .lane_in_valid (lb_in_valid), .lane_in_first (lb_in_first), .lane_in_inverse (lb_in_inverse),
    .lane_in_tag (lb_in_tag), .lane_in_re (lb_in_re), .lane_in_im (lb_in_im),
    .share_valid (share_valid), .share_first (share_first), .share_tag (share_tag),
    .share_re (share_re), .share_im (share_im),
    .alt_valid (1'b0), .alt_first (1'b0), .alt_tag (8'h00), .alt_re (16'sh0000), .alt_im (16'sh0000),
    .lane_out_valid (lb_out_valid), .lane_out_index (lb_out_index), .lane_out_tag (lb_out_tag),
    .lane_out_re (lb_out_re), .lane_out_im (lb_out_im),
    .cp_valid (cpb_valid), .cp_tag (cpb_tag), .cp_re (cpb_re), .cp_im (cpb_im),
    .pk_valid (pkb_valid), .pk_value (pkb_value), .pk_row (pkb_row), .pk_col (pkb_col),
    .peak_row (peak_row), .peak_col (peak_col),
    .nb_valid (nbb_valid), .nb_index (nbb_index), .nb_value (nbb_value),
    .nb_alt_valid (1'b0), .nb_alt_index (4'h0), .nb_alt_value (16'sh0000),
    .ram0_p0_en (rb0_p0_en), .ram0_p0_we (rb0_p0_we), .ram0_p0_mask (rb0_p0_mask),
    .ram0_p0_addr (rb0_p0_addr), .ram0_p0_wdata (rb0_p0_wdata), .ram0_p1_en (rb0_p1_en),
    .ram0_p1_addr (rb0_p1_addr), .ram0_p1_rdata (rb0_p1_rdata),
    .ram1_p0_en (rb1_p0_en), .ram1_p0_we (rb1_p0_we), .ram1_p0_mask (rb1_p0_mask),
    .ram1_p0_addr (rb1_p0_addr), .ram1_p0_wdata (rb1_p0_wdata), .ram1_p1_en (rb1_p1_en),
    .ram1_p1_addr (rb1_p1_addr), .ram1_p1_rdata (rb1_p1_rdata)
  );

  pcs_ram_512x32 u_ring_a0 (
    .clk (gclk[2]), .p0_en (ra0_p0_en), .p0_we (ra0_p0_we), .p0_mask (ra0_p0_mask),
    .p0_addr (ra0_p0_addr), .p0_wdata (ra0_p0_wdata), .p0_rdata (ra0_p0_rdata),
    .p1_en (ra0_p1_en), .p1_addr (ra0_p1_addr), .p1_rdata (ra0_p1_rdata)
  );
  pcs_ram_512x32 u_ring_a1 (
    .clk (gclk[2]), .p0_en (ra1_p0_en), .p0_we (ra1_p0_we), .p0_mask (ra1_p0_mask),
    .p0_addr (ra1_p0_addr), .p0_wdata (ra1_p0_wdata), .p0_rdata (ra1_p0_rdata),
    .p1_en (ra1_p1_en), .p1_addr (ra1_p1_addr), .p1_rdata (ra1_p1_rdata)
  );
  pcs_ram_512x32 u_ring_b0 (
    .clk (gclk[3]), .p0_en (rb0_p0_en), .p0_we (rb0_p0_we), .p0_mask (rb0_p0_mask),
    .p0_addr (rb0_p0_addr), .p0_wdata (rb0_p0_wdata), .p0_rdata (rb0_p0_rdata),
    .p1_en (rb0_p1_en), .p1_addr (rb0_p1_addr), .p1_rdata (rb0_p1_rdata)
  );
  pcs_ram_512x32 u_ring_b1 (
    .clk (gclk[3]), .p0_en (rb1_p0_en), .p0_we (rb1_p0_we), .p0_mask (rb1_p0_mask),
    .p0_addr (rb1_p0_addr), .p0_wdata (rb1_p0_wdata), .p0_rdata (rb1_p0_rdata),
    .p1_en (rb1_p1_en), .p1_addr (rb1_p1_addr), .p1_rdata (rb1_p1_rdata)
  );

  // CROSS-POWER
  logic              r_valid;
  logic [9:0]        r_tag;
  logic signed [7:0] r_re, r_im;

  pcs_cross_power u_cross_power (
    .clk (gclk[4]), .reset_n (reset_n), .in_valid (cpb_valid), .in_tag (cpb_tag),
    .in_a_re (cpa_re), .in_a_im (cpa_im), .in_b_re (cpb_re), .in_b_im (cpb_im),
    .out_valid (r_valid), .out_tag (r_tag), .out_re (r_re), .out_im (r_im)
  );

  // TRANSPOSE AND PEAK
  logic        xp0_en, xp0_we, xp1_en;
  logic [3:0]  xp0_mask;
  logic [8:0]  xp0_addr, xp1_addr;
  logic [31:0] xp0_wdata, xp0_rdata, xp1_rdata;

  pcs_transpose #(.LANES (LANES)) u_transpose (
    .clk (gclk[5]), .reset_n (reset_n),
    .cmd_valid (xpose_cmd_valid), .cmd_row (xpose_cmd_row), .cmd_index (xpose_cmd_index),
    .r_valid (r_valid), .r_tag (r_tag), .r_re (r_re), .r_im (r_im),
    .lane_a_valid (la_out_valid), .lane_a_index (la_out_index), .lane_a_tag (la_out_tag),
    .lane_a_re (la_out_re), .lane_a_im (la_out_im),
    .lane_b_valid (lb_out_valid), .lane_b_index (lb_out_index), .lane_b_tag (lb_out_tag),
    .lane_b_re (lb_out_re), .lane_b_im (lb_out_im),
    .a_valid (xa_valid), .a_first (xa_first), .a_tag (xa_tag), .a_re (xa_re), .a_im (xa_im),
    .b_valid (xb_valid), .b_first (xb_first), .b_tag (xb_tag), .b_re (xb_re), .b_im (xb_im),
    .ram_p0_en (xp0_en), .ram_p0_we (xp0_we), .ram_p0_mask (xp0_mask), .ram_p0_addr (xp0_addr),
    .ram_p0_wdata (xp0_wdata), .ram_p0_rdata (xp0_rdata),
    .ram_p1_en (xp1_en), .ram_p1_addr (xp1_addr), .ram_p1_rdata (xp1_rdata)
  );

  pcs_ram_512x32 u_xpose (
    .clk (gclk[5]), .p0_en (xp0_en), .p0_we (xp0_we), .p0_mask (xp0_mask),
    .p0_addr (xp0_addr), .p0_wdata (xp0_wdata), .p0_rdata (xp0_rdata),
    .p1_en (xp1_en), .p1_addr (xp1_addr), .p1_rdata (xp1_rdata)
  );

  logic signed [15:0] peak_value;
  logic signed [4:0]  dx, dy;
  logic               no_estimate;
  logic [8:0][15:0]   result_values;

  pcs_peak u_peak (
    .clk (gclk[5]), .reset_n (reset_n), .start (peak_start),
    .in_valid ({pkb_valid, pka_valid}), .in_value ({pkb_value, pka_value}),
    .in_row ({pkb_row, pka_row}), .in_col ({pkb_col, pka_col}),
    .peak_row (peak_row), .peak_col (peak_col), .peak_value (peak_value),
    .nb_valid (nba_valid), .nb_index (nba_index), .nb_value (nba_value),
    .result_valid (result_valid), .dx (dx), .dy (dy), .no_estimate (no_estimate),
    .result_values (result_values)
  );

  defparam u_ring_a0.u_macro.VERBOSE = 0;
  defparam u_ring_a1.u_macro.VERBOSE = 0;
  defparam u_ring_b0.u_macro.VERBOSE = 0;
  defparam u_ring_b1.u_macro.VERBOSE = 0;
  defparam u_xpose.u_macro.VERBOSE = 0;

  // PORT CONFLICTS
  task automatic check_ports(input string name, input logic w_en, input logic w_we,
                             input logic [8:0] w_addr, input logic r_en, input logic [8:0] r_addr);
    if (w_en && w_we && r_en && w_addr == r_addr) begin
      $error("%s: write and read of address %0d in cycle %0d", name, w_addr, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      check_ports("u_ring_a0", ra0_p0_en, ra0_p0_we, ra0_p0_addr, ra0_p1_en, ra0_p1_addr);
      check_ports("u_ring_a1", ra1_p0_en, ra1_p0_we, ra1_p0_addr, ra1_p1_en, ra1_p1_addr);
      check_ports("u_ring_b0", rb0_p0_en, rb0_p0_we, rb0_p0_addr, rb0_p1_en, rb0_p1_addr);
      check_ports("u_ring_b1", rb1_p0_en, rb1_p0_we, rb1_p0_addr, rb1_p1_en, rb1_p1_addr);
      check_ports("u_xpose", xp0_en, xp0_we, xp0_addr, xp1_en, xp1_addr);
    end
  end

  // KNOWN CONTROL OUTPUTS AFTER RESET
  always @(posedge clk) begin
    if (reset_n && cycle > 12) begin
      if ($isunknown({region_enable, ring_a_cmd_valid, ring_b_cmd_valid, xpose_cmd_valid,
                      peak_start, nb_start, est_pending, window_full, a_rd_valid, b_rd_valid,
                      a_pair_release, b_pair_release, la_in_valid, lb_in_valid, cpa_valid,
                      cpb_valid, pka_valid, pkb_valid, nba_valid, nbb_valid, xa_valid, xb_valid,
                      ra0_p0_en, ra0_p1_en, ra1_p0_en, ra1_p1_en, rb0_p0_en, rb0_p1_en,
                      rb1_p0_en, rb1_p1_en, xp0_en, xp0_we, xp1_en})) begin
        $error("unknown control output of the engine in cycle %0d", cycle);
      end
    end
  end

  // SHARED PORTS
  // Every port and the lane inputs take one source at a time.
  task automatic check_sources(input string name, input logic [3:0] sources);
    if (!$onehot0(sources)) begin
      $error("%s: sources %b meet in cycle %0d", name, sources, cycle);
    end
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      check_sources("u_xpose port 0", {u_transpose.rw_valid[4], u_transpose.ga_valid & u_transpose.ga_pair,
                                       u_transpose.gb_write, u_transpose.lane_b_read});
      check_sources("u_xpose port 1", {2'b00, u_transpose.fold_read, u_transpose.read_active});
      check_sources("ring A port 1", {1'b0, u_ring_ctl_a.col_active & ~u_ring_ctl_a.col_count[0],
                                      u_ring_ctl_a.nb_read, u_ring_ctl_a.spectrum_read});
      check_sources("ring B port 1", {1'b0, u_ring_ctl_b.col_active & ~u_ring_ctl_b.col_count[0],
                                      u_ring_ctl_b.nb_read, u_ring_ctl_b.spectrum_read});
      check_sources("lane A input", {1'b0, u_ring_ctl_a.share_valid, xa_valid, LANES == 1 && share_valid});
      check_sources("lane B input", {2'b00, u_ring_ctl_b.share_valid, xb_valid});
    end
  end

  // EXPECTED ESTIMATES
  logic [31:0] expected [1 + 10 * 64];
  int          estimates;
  int          seen = 0;
  int          errors = 0;
  int          trigger_cycle [$];
  int          worst = 0;

  initial begin
    $readmemh({VECTORS, "/expected.hex"}, expected);
    estimates = int'(expected[0]);
  end

  // The estimate starts at the later camera's line_end and ends when the seventh
  // packet word is offered, seven cycles after result_valid.
  always @(posedge clk) begin
    if (reset_n && u_sequencer.accept) begin
      trigger_cycle.push_back(int'(cycle));
    end
    if (reset_n && u_sequencer.abandon) begin
      void'(trigger_cycle.pop_back());
      $display("estimate abandoned in cycle %0d", cycle);
    end
  end

  always @(posedge clk) begin
    if (reset_n && result_valid && region_enable[5]) begin
      logic [31:0] head;
      int          took;
      head = expected[1 + 10 * seen];
      took = int'(cycle) + 7 - trigger_cycle.pop_front();
      if (took > worst) begin
        worst = took;
      end
      if (seen >= estimates) begin
        $error("unexpected estimate %0d", seen);
        errors++;
      end else begin
        if ((head[15:0] != 16'hffff && est_line != head[15:0])
            || peak_row != head[20:16] || peak_col != head[28:24]) begin
          $error("estimate %0d: line %0d row %0d column %0d, expected line %0d row %0d column %0d",
                 seen, est_line, peak_row, peak_col, head[15:0], head[20:16], head[28:24]);
          errors++;
        end
        for (int i = 0; i < 9; i++) begin
          if (result_values[i] != expected[2 + 10 * seen + i][15:0]) begin
            $error("estimate %0d: value %0d is %0d, expected %0d", seen, i,
                   $signed(result_values[i]), $signed(expected[2 + 10 * seen + i][15:0]));
            errors++;
          end
        end
        $display("estimate %0d line %0d: dx %0d dy %0d, %0d cycles", seen, est_line, dx, dy, took);
      end
      seen++;
    end
  end

  // REGION CLOSURES
  // Every engine region must close when both cameras stop.
  int  closures = 0;
  logic all_closed = 1'b0;

  always @(posedge clk) begin
    all_closed <= reset_n && region_enable[7:0] == '0;
    if (reset_n && region_enable[7:0] == '0 && !all_closed) begin
      closures++;
    end
  end

  // END OF RUN
  initial begin
    wait (reset_n);
    while (int'(cycle) < MAX_CYCLE
           && !(seen == estimates && a_sent == u_camera_a.line_count
                && b_sent == u_camera_b.line_count && region_enable[7:0] == '0)) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    if (seen != estimates) begin
      $error("%0d of %0d estimates seen", seen, estimates);
      errors++;
    end
    if (region_enable[7:0] != '0) begin
      $error("engine regions still open at the end: %b", region_enable);
      errors++;
    end
    if (closures < 1) begin
      $error("engine regions closed %0d times", closures);
      errors++;
    end
    $display("FIGURE estimate_cycles %0d", worst);
    if (errors == 0) begin
      $display("PASS engine LANES=%0d, %0d estimates, regions closed %0d times", LANES, seen, closures);
    end else begin
      $error("FAIL engine LANES=%0d, %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
