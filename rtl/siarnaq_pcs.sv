// Siarnaq-PCS top level: phase-correlation stitcher of two line-scan camera strips.
module siarnaq_pcs #(
  parameter int LANES = 1
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_pix_a,
  input  logic        clk_pix_b,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_pix_a_n,
  input  logic        rst_pix_b_n,

  // CAMERA A
  input  logic [7:0]  cam_a_data,
  input  logic        cam_a_valid,
  input  logic        cam_a_line_start,
  input  logic        cam_a_frame_start,

  // CAMERA B
  input  logic [7:0]  cam_b_data,
  input  logic        cam_b_valid,
  input  logic        cam_b_line_start,
  input  logic        cam_b_frame_start,

  // PIXEL STREAM
  output logic [7:0]  m_axis_pix_tdata,
  output logic        m_axis_pix_tvalid,
  output logic        m_axis_pix_tlast,
  output logic        m_axis_pix_tuser,
  input  logic        m_axis_pix_tready,

  // ESTIMATE STREAM
  output logic [31:0] m_axis_est_tdata,
  output logic        m_axis_est_tvalid,
  output logic        m_axis_est_tlast,
  input  logic        m_axis_est_tready,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;

  pcs_reset_sync #(.SYNC_ASSERT (1'b1)) u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  pcs_reset_sync #(.SYNC_ASSERT (1'b1)) u_cfg_reset (
    .clk         (clk_cfg),
    .reset_in_n  (rst_cfg_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // SCAN
  // The chains are stitched after placement, which drives these outputs.
  assign scan_out = 8'h00;

  // REGIONAL CLOCK GATES
  logic [9:0] region_enable;
  logic       gclk_lane_a;
  logic       gclk_lane_b;
  logic       gclk_ring_a;
  logic       gclk_ring_b;
  logic       gclk_cross_power;
  logic       gclk_transpose;
  logic       gclk_input_a;
  logic       gclk_input_b;
  logic       gclk_histogram;
  logic       gclk_blend;

  pcs_clock_gate u_gate_lane_a (
    .clk         (clk_core),
    .enable      (region_enable[0]),
    .test_enable (scan_en),
    .gclk        (gclk_lane_a)
  );

  if (LANES == 2) begin : g_gate_lane_b
    pcs_clock_gate u_gate_lane_b (
      .clk         (clk_core),
      .enable      (region_enable[1]),
      .test_enable (scan_en),
      .gclk        (gclk_lane_b)
    );
  end else begin : g_no_lane_b
    assign gclk_lane_b = 1'b0;
  end

  pcs_clock_gate u_gate_ring_a (
    .clk         (clk_core),
    .enable      (region_enable[2]),
    .test_enable (scan_en),
    .gclk        (gclk_ring_a)
  );

  pcs_clock_gate u_gate_ring_b (
    .clk         (clk_core),
    .enable      (region_enable[3]),
    .test_enable (scan_en),
    .gclk        (gclk_ring_b)
  );

  pcs_clock_gate u_gate_cross_power (
    .clk         (clk_core),
    .enable      (region_enable[4]),
    .test_enable (scan_en),
    .gclk        (gclk_cross_power)
  );

  pcs_clock_gate u_gate_transpose (
    .clk         (clk_core),
    .enable      (region_enable[5]),
    .test_enable (scan_en),
    .gclk        (gclk_transpose)
  );

  pcs_clock_gate u_gate_input_a (
    .clk         (clk_core),
    .enable      (region_enable[6]),
    .test_enable (scan_en),
    .gclk        (gclk_input_a)
  );

  pcs_clock_gate u_gate_input_b (
    .clk         (clk_core),
    .enable      (region_enable[7]),
    .test_enable (scan_en),
    .gclk        (gclk_input_b)
  );

  pcs_clock_gate u_gate_histogram (
    .clk         (clk_core),
    .enable      (region_enable[8]),
    .test_enable (scan_en),
    .gclk        (gclk_histogram)
  );

  pcs_clock_gate u_gate_blend (
    .clk         (clk_core),
    .enable      (region_enable[9]),
    .test_enable (scan_en),
    .gclk        (gclk_blend)
  );

  // INPUT UNITS
  logic               a_fifo_not_empty;
  logic               a_busy;
  logic               a_pix_valid;
  logic [7:0]         a_pix_data;
  logic [5:0]         a_pix_col;
  logic               a_pix_line_start;
  logic               a_pix_frame_start;
  logic               a_line_end;
  logic [15:0]        a_line_number;
  logic               a_pair_ready;
  logic [14:0]        a_pair_m;
  logic               a_rd_valid;
  logic [4:0]         a_rd_col;
  logic signed [15:0] a_rd_re;
  logic signed [15:0] a_rd_im;
  logic               a_pair_release;
  logic               a_resync;
  logic               a_fifo_overflow;
  logic               b_fifo_not_empty;
  logic               b_busy;
  logic               b_pix_valid;
  logic [7:0]         b_pix_data;
  logic [5:0]         b_pix_col;
  logic               b_pix_line_start;
  logic               b_pix_frame_start;
  logic               b_line_end;
  logic [15:0]        b_line_number;
  logic               b_pair_ready;
  logic [14:0]        b_pair_m;
  logic               b_rd_valid;
  logic [4:0]         b_rd_col;
  logic signed [15:0] b_rd_re;
  logic signed [15:0] b_rd_im;
  logic               b_pair_release;
  logic               b_resync;
  logic               b_fifo_overflow;

  pcs_input u_input_a (
    .clk_pix         (clk_pix_a),
    .rst_pix_n       (rst_pix_a_n),
    .cam_data        (cam_a_data),
    .cam_valid       (cam_a_valid),
    .cam_line_start  (cam_a_line_start),
    .cam_frame_start (cam_a_frame_start),
    .clk_core        (clk_core),
    .clk_region      (gclk_input_a),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .region_enable   (region_enable[6]),
    .fifo_not_empty  (a_fifo_not_empty),
    .busy            (a_busy),
    .pix_valid       (a_pix_valid),
    .pix_data        (a_pix_data),
    .pix_col         (a_pix_col),
    .pix_line_start  (a_pix_line_start),
    .pix_frame_start (a_pix_frame_start),
    .line_end        (a_line_end),
    .line_number     (a_line_number),
    .pair_ready      (a_pair_ready),
    .pair_m          (a_pair_m),
    .rd_valid        (a_rd_valid),
    .rd_col          (a_rd_col),
    .rd_re           (a_rd_re),
    .rd_im           (a_rd_im),
    .pair_release    (a_pair_release),
    .resync          (a_resync),
    .fifo_overflow   (a_fifo_overflow)
  );

  pcs_input u_input_b (
    .clk_pix         (clk_pix_b),
    .rst_pix_n       (rst_pix_b_n),
    .cam_data        (cam_b_data),
    .cam_valid       (cam_b_valid),
    .cam_line_start  (cam_b_line_start),
    .cam_frame_start (cam_b_frame_start),
    .clk_core        (clk_core),
    .clk_region      (gclk_input_b),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .region_enable   (region_enable[7]),
    .fifo_not_empty  (b_fifo_not_empty),
    .busy            (b_busy),
    .pix_valid       (b_pix_valid),
    .pix_data        (b_pix_data),
    .pix_col         (b_pix_col),
    .pix_line_start  (b_pix_line_start),
    .pix_frame_start (b_pix_frame_start),
    .line_end        (b_line_end),
    .line_number     (b_line_number),
    .pair_ready      (b_pair_ready),
    .pair_m          (b_pair_m),
    .rd_valid        (b_rd_valid),
    .rd_col          (b_rd_col),
    .rd_re           (b_rd_re),
    .rd_im           (b_rd_im),
    .pair_release    (b_pair_release),
    .resync          (b_resync),
    .fifo_overflow   (b_fifo_overflow)
  );

  // REGISTER BANK
  logic        est_enable;
  logic        blend_enable;
  logic        gain_auto;
  logic [10:0] hist_period;
  logic [7:0]  hist_low;
  logic [7:0]  hist_high;
  logic [11:0] gain_manual;
  logic [9:0]  offset_manual;
  logic [6:0]  status;
  logic [31:0] gain_applied;
  logic [31:0] percentiles;
  logic [31:0] shift_word;
  logic [31:0] est_count_word;
  logic [31:0] line_count;
  logic        pix_overflow;
  logic        est_dropped;

  pcs_regs u_regs (
    .clk_cfg         (clk_cfg),
    .reset_cfg_n     (cfg_reset_n),
    .clk_core        (clk_core),
    .reset_core_n    (core_reset_n),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .est_enable      (est_enable),
    .blend_enable    (blend_enable),
    .gain_auto       (gain_auto),
    .hist_period     (hist_period),
    .hist_low        (hist_low),
    .hist_high       (hist_high),
    .gain_manual     (gain_manual),
    .offset_manual   (offset_manual),
    .status          (status),
    .gain_applied    (gain_applied),
    .percentiles     (percentiles),
    .shift           (shift_word),
    .est_count       (est_count_word),
    .line_count      (line_count),
    .pix_overflow    (pix_overflow),
    .est_dropped     (est_dropped),
    .fifo_a_overflow (a_fifo_overflow),
    .fifo_b_overflow (b_fifo_overflow)
  );

  assign line_count = {b_line_number, a_line_number};

  // SEQUENCER
  logic        ring_a_cmd_valid;
  logic        ring_a_cmd_row;
  logic [4:0]  ring_a_cmd_slot;
  logic [4:0]  ring_a_cmd_k;
  logic        ring_b_cmd_valid;
  logic        ring_b_cmd_row;
  logic [4:0]  ring_b_cmd_slot;
  logic [4:0]  ring_b_cmd_k;
  logic        xpose_cmd_valid;
  logic        xpose_cmd_row;
  logic [3:0]  xpose_cmd_index;
  logic        peak_start;
  logic        nb_start;
  logic        result_valid;
  logic        est_pending;
  logic        core_idle;
  logic        window_full;
  logic [15:0] est_line;
  logic        hist_busy;
  logic        blend_busy;

  pcs_sequencer #(.LANES (LANES)) u_sequencer (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .est_enable           (est_enable),
    .in_a_fifo_not_empty  (a_fifo_not_empty),
    .in_a_busy            (a_busy),
    .in_a_pix_valid       (a_pix_valid),
    .in_a_pix_frame_start (a_pix_frame_start),
    .in_a_line_end        (a_line_end),
    .in_a_line_number     (a_line_number),
    .in_a_pair_ready      (a_pair_ready),
    .in_a_pair_m          (a_pair_m),
    .in_a_resync          (a_resync),
    .in_b_fifo_not_empty  (b_fifo_not_empty),
    .in_b_busy            (b_busy),
    .in_b_pix_valid       (b_pix_valid),
    .in_b_pix_frame_start (b_pix_frame_start),
    .in_b_line_end        (b_line_end),
    .in_b_line_number     (b_line_number),
    .in_b_pair_ready      (b_pair_ready),
    .in_b_pair_m          (b_pair_m),
    .in_b_resync          (b_resync),
    .hist_busy            (hist_busy),
    .blend_busy           (blend_busy),
    .ring_a_cmd_valid     (ring_a_cmd_valid),
    .ring_a_cmd_row       (ring_a_cmd_row),
    .ring_a_cmd_slot      (ring_a_cmd_slot),
    .ring_a_cmd_k         (ring_a_cmd_k),
    .ring_b_cmd_valid     (ring_b_cmd_valid),
    .ring_b_cmd_row       (ring_b_cmd_row),
    .ring_b_cmd_slot      (ring_b_cmd_slot),
    .ring_b_cmd_k         (ring_b_cmd_k),
    .xpose_cmd_valid      (xpose_cmd_valid),
    .xpose_cmd_row        (xpose_cmd_row),
    .xpose_cmd_index      (xpose_cmd_index),
    .peak_start           (peak_start),
    .nb_start             (nb_start),
    .peak_result_valid    (result_valid),
    .est_pending          (est_pending),
    .core_idle            (core_idle),
    .window_full          (window_full),
    .est_line             (est_line),
    .region_enable        (region_enable)
  );

  assign status = {core_idle, b_resync, a_resync, est_pending, region_enable[7], region_enable[6], window_full};

  // FFT LANES
  logic               la_in_valid;
  logic               la_in_first;
  logic               la_in_inverse;
  logic [7:0]         la_in_tag;
  logic signed [15:0] la_in_re;
  logic signed [15:0] la_in_im;
  logic               la_out_valid;
  logic               la_out_first;
  logic [4:0]         la_out_index;
  logic [7:0]         la_out_tag;
  logic signed [15:0] la_out_re;
  logic signed [15:0] la_out_im;
  logic               lb_in_valid;
  logic               lb_in_first;
  logic               lb_in_inverse;
  logic [7:0]         lb_in_tag;
  logic signed [15:0] lb_in_re;
  logic signed [15:0] lb_in_im;
  logic               lb_out_valid;
  logic               lb_out_first;
  logic [4:0]         lb_out_index;
  logic [7:0]         lb_out_tag;
  logic signed [15:0] lb_out_re;
  logic signed [15:0] lb_out_im;

  pcs_fft_lane u_lane_a (
    .clk        (gclk_lane_a),
    .reset_n    (core_reset_n),
    .in_valid   (la_in_valid),
    .in_first   (la_in_first),
    .in_inverse (la_in_inverse),
    .in_tag     (la_in_tag),
    .in_re      (la_in_re),
    .in_im      (la_in_im),
    .out_valid  (la_out_valid),
    .out_first  (la_out_first),
    .out_index  (la_out_index),
    .out_tag    (la_out_tag),
    .out_re     (la_out_re),
    .out_im     (la_out_im)
  );

  // With one lane, lane A's outputs stand in for lane B's.
  if (LANES == 2) begin : g_lane_b
    pcs_fft_lane u_lane_b (
      .clk        (gclk_lane_b),
      .reset_n    (core_reset_n),
      .in_valid   (lb_in_valid),
      .in_first   (lb_in_first),
      .in_inverse (lb_in_inverse),
      .in_tag     (lb_in_tag),
      .in_re      (lb_in_re),
      .in_im      (lb_in_im),
      .out_valid  (lb_out_valid),
      .out_first  (lb_out_first),
      .out_index  (lb_out_index),
      .out_tag    (lb_out_tag),
      .out_re     (lb_out_re),
      .out_im     (lb_out_im)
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
  logic               share_valid;
  logic               share_first;
  logic [7:0]         share_tag;
  logic signed [15:0] share_re;
  logic signed [15:0] share_im;
  logic               xa_valid;
  logic               xa_first;
  logic [7:0]         xa_tag;
  logic signed [15:0] xa_re;
  logic signed [15:0] xa_im;
  logic               xb_valid;
  logic               xb_first;
  logic [7:0]         xb_tag;
  logic signed [15:0] xb_re;
  logic signed [15:0] xb_im;
  logic               cpa_valid;
  logic [9:0]         cpa_tag;
  logic signed [15:0] cpa_re;
  logic signed [15:0] cpa_im;
  logic               cpb_valid;
  logic [9:0]         cpb_tag;
  logic signed [15:0] cpb_re;
  logic signed [15:0] cpb_im;
  logic [1:0]         pka_valid;
  logic [1:0][15:0]   pka_value;
  logic [1:0][4:0]    pka_row;
  logic [1:0][4:0]    pka_col;
  logic [1:0]         pkb_valid;
  logic [1:0][15:0]   pkb_value;
  logic [1:0][4:0]    pkb_row;
  logic [1:0][4:0]    pkb_col;
  logic [4:0]         peak_row;
  logic [4:0]         peak_col;
  logic               nba_valid;
  logic [3:0]         nba_index;
  logic signed [15:0] nba_value;
  logic               nbb_valid;
  logic [3:0]         nbb_index;
  logic signed [15:0] nbb_value;

  logic               ra0_p0_en;
  logic               ra0_p0_we;
  logic [3:0]         ra0_p0_mask;
  logic [8:0]         ra0_p0_addr;
  logic [31:0]        ra0_p0_wdata;
  logic [31:0]        ra0_p0_rdata;
  logic               ra0_p1_en;
  logic [8:0]         ra0_p1_addr;
  logic [31:0]        ra0_p1_rdata;
  logic               ra1_p0_en;
  logic               ra1_p0_we;
  logic [3:0]         ra1_p0_mask;
  logic [8:0]         ra1_p0_addr;
  logic [31:0]        ra1_p0_wdata;
  logic [31:0]        ra1_p0_rdata;
  logic               ra1_p1_en;
  logic [8:0]         ra1_p1_addr;
  logic [31:0]        ra1_p1_rdata;
  logic               rb0_p0_en;
  logic               rb0_p0_we;
  logic [3:0]         rb0_p0_mask;
  logic [8:0]         rb0_p0_addr;
  logic [31:0]        rb0_p0_wdata;
  logic [31:0]        rb0_p0_rdata;
  logic               rb0_p1_en;
  logic [8:0]         rb0_p1_addr;
  logic [31:0]        rb0_p1_rdata;
  logic               rb1_p0_en;
  logic               rb1_p0_we;
  logic [3:0]         rb1_p0_mask;
  logic [8:0]         rb1_p0_addr;
  logic [31:0]        rb1_p0_wdata;
  logic [31:0]        rb1_p0_rdata;
  logic               rb1_p1_en;
  logic [8:0]         rb1_p1_addr;
  logic [31:0]        rb1_p1_rdata;

  pcs_ring #(.CAMERA (0), .LANES (LANES)) u_ring_ctl_a (
    .clk             (gclk_ring_a),
    .reset_n         (core_reset_n),
    .cmd_valid       (ring_a_cmd_valid),
    .cmd_row         (ring_a_cmd_row),
    .cmd_slot        (ring_a_cmd_slot),
    .cmd_k           (ring_a_cmd_k),
    .nb_start        (nb_start),
    .rd_valid        (a_rd_valid),
    .rd_col          (a_rd_col),
    .rd_re           (a_rd_re),
    .rd_im           (a_rd_im),
    .pair_release    (a_pair_release),
    .xpose_valid     (xa_valid),
    .xpose_first     (xa_first),
    .xpose_tag       (xa_tag),
    .xpose_re        (xa_re),
    .xpose_im        (xa_im),
    .lane_in_valid   (la_in_valid),
    .lane_in_first   (la_in_first),
    .lane_in_inverse (la_in_inverse),
    .lane_in_tag     (la_in_tag),
    .lane_in_re      (la_in_re),
    .lane_in_im      (la_in_im),
    .share_valid     (),
    .share_first     (),
    .share_tag       (),
    .share_re        (),
    .share_im        (),
    .alt_valid       (share_valid),
    .alt_first       (share_first),
    .alt_tag         (share_tag),
    .alt_re          (share_re),
    .alt_im          (share_im),
    .lane_out_valid  (la_out_valid),
    .lane_out_index  (la_out_index),
    .lane_out_tag    (la_out_tag),
    .lane_out_re     (la_out_re),
    .lane_out_im     (la_out_im),
    .cp_valid        (cpa_valid),
    .cp_tag          (cpa_tag),
    .cp_re           (cpa_re),
    .cp_im           (cpa_im),
    .pk_valid        (pka_valid),
    .pk_value        (pka_value),
    .pk_row          (pka_row),
    .pk_col          (pka_col),
    .peak_row        (peak_row),
    .peak_col        (peak_col),
    .nb_valid        (nba_valid),
    .nb_index        (nba_index),
    .nb_value        (nba_value),
    .nb_alt_valid    (nbb_valid),
    .nb_alt_index    (nbb_index),
    .nb_alt_value    (nbb_value),
    .ram0_p0_en      (ra0_p0_en),
    .ram0_p0_we      (ra0_p0_we),
    .ram0_p0_mask    (ra0_p0_mask),
    .ram0_p0_addr    (ra0_p0_addr),
    .ram0_p0_wdata   (ra0_p0_wdata),
    .ram0_p1_en      (ra0_p1_en),
    .ram0_p1_addr    (ra0_p1_addr),
    .ram0_p1_rdata   (ra0_p1_rdata),
    .ram1_p0_en      (ra1_p0_en),
    .ram1_p0_we      (ra1_p0_we),
    .ram1_p0_mask    (ra1_p0_mask),
    .ram1_p0_addr    (ra1_p0_addr),
    .ram1_p0_wdata   (ra1_p0_wdata),
    .ram1_p1_en      (ra1_p1_en),
    .ram1_p1_addr    (ra1_p1_addr),
    .ram1_p1_rdata   (ra1_p1_rdata)
  );

  pcs_ring #(.CAMERA (1), .LANES (LANES)) u_ring_ctl_b (
    .clk             (gclk_ring_b),
    .reset_n         (core_reset_n),
    .cmd_valid       (ring_b_cmd_valid),
    .cmd_row         (ring_b_cmd_row),
    .cmd_slot        (ring_b_cmd_slot),
    .cmd_k           (ring_b_cmd_k),
    .nb_start        (nb_start),
    .rd_valid        (b_rd_valid),
    .rd_col          (b_rd_col),
    .rd_re           (b_rd_re),
    .rd_im           (b_rd_im),
    .pair_release    (b_pair_release),
    .xpose_valid     (xb_valid),
    .xpose_first     (xb_first),
    .xpose_tag       (xb_tag),
    .xpose_re        (xb_re),
    .xpose_im        (xb_im),
    .lane_in_valid   (lb_in_valid),
    .lane_in_first   (lb_in_first),
    .lane_in_inverse (lb_in_inverse),
    .lane_in_tag     (lb_in_tag),
    .lane_in_re      (lb_in_re),
    .lane_in_im      (lb_in_im),
    .share_valid     (share_valid),
    .share_first     (share_first),
    .share_tag       (share_tag),
    .share_re        (share_re),
    .share_im        (share_im),
    .alt_valid       (1'b0),
    .alt_first       (1'b0),
    .alt_tag         (8'h00),
    .alt_re          (16'sh0000),
    .alt_im          (16'sh0000),
    .lane_out_valid  (lb_out_valid),
    .lane_out_index  (lb_out_index),
    .lane_out_tag    (lb_out_tag),
    .lane_out_re     (lb_out_re),
    .lane_out_im     (lb_out_im),
    .cp_valid        (cpb_valid),
    .cp_tag          (cpb_tag),
    .cp_re           (cpb_re),
    .cp_im           (cpb_im),
    .pk_valid        (pkb_valid),
    .pk_value        (pkb_value),
    .pk_row          (pkb_row),
    .pk_col          (pkb_col),
    .peak_row        (peak_row),
    .peak_col        (peak_col),
    .nb_valid        (nbb_valid),
    .nb_index        (nbb_index),
    .nb_value        (nbb_value),
    .nb_alt_valid    (1'b0),
    .nb_alt_index    (4'h0),
    .nb_alt_value    (16'sh0000),
    .ram0_p0_en      (rb0_p0_en),
    .ram0_p0_we      (rb0_p0_we),
    .ram0_p0_mask    (rb0_p0_mask),
    .ram0_p0_addr    (rb0_p0_addr),
    .ram0_p0_wdata   (rb0_p0_wdata),
    .ram0_p1_en      (rb0_p1_en),
    .ram0_p1_addr    (rb0_p1_addr),
    .ram0_p1_rdata   (rb0_p1_rdata),
    .ram1_p0_en      (rb1_p0_en),
    .ram1_p0_we      (rb1_p0_we),
    .ram1_p0_mask    (rb1_p0_mask),
    .ram1_p0_addr    (rb1_p0_addr),
    .ram1_p0_wdata   (rb1_p0_wdata),
    .ram1_p1_en      (rb1_p1_en),
    .ram1_p1_addr    (rb1_p1_addr),
    .ram1_p1_rdata   (rb1_p1_rdata)
  );

  // RING MACROS
  pcs_ram_512x32 u_ring_a0 (
    .clk      (gclk_ring_a),
    .p0_en    (ra0_p0_en),
    .p0_we    (ra0_p0_we),
    .p0_mask  (ra0_p0_mask),
    .p0_addr  (ra0_p0_addr),
    .p0_wdata (ra0_p0_wdata),
    .p0_rdata (ra0_p0_rdata),
    .p1_en    (ra0_p1_en),
    .p1_addr  (ra0_p1_addr),
    .p1_rdata (ra0_p1_rdata)
  );

  pcs_ram_512x32 u_ring_a1 (
    .clk      (gclk_ring_a),
    .p0_en    (ra1_p0_en),
    .p0_we    (ra1_p0_we),
    .p0_mask  (ra1_p0_mask),
    .p0_addr  (ra1_p0_addr),
    .p0_wdata (ra1_p0_wdata),
    .p0_rdata (ra1_p0_rdata),
    .p1_en    (ra1_p1_en),
    .p1_addr  (ra1_p1_addr),
    .p1_rdata (ra1_p1_rdata)
  );

  pcs_ram_512x32 u_ring_b0 (
    .clk      (gclk_ring_b),
    .p0_en    (rb0_p0_en),
    .p0_we    (rb0_p0_we),
    .p0_mask  (rb0_p0_mask),
    .p0_addr  (rb0_p0_addr),
    .p0_wdata (rb0_p0_wdata),
    .p0_rdata (rb0_p0_rdata),
    .p1_en    (rb0_p1_en),
    .p1_addr  (rb0_p1_addr),
    .p1_rdata (rb0_p1_rdata)
  );

  pcs_ram_512x32 u_ring_b1 (
    .clk      (gclk_ring_b),
    .p0_en    (rb1_p0_en),
    .p0_we    (rb1_p0_we),
    .p0_mask  (rb1_p0_mask),
    .p0_addr  (rb1_p0_addr),
    .p0_wdata (rb1_p0_wdata),
    .p0_rdata (rb1_p0_rdata),
    .p1_en    (rb1_p1_en),
    .p1_addr  (rb1_p1_addr),
    .p1_rdata (rb1_p1_rdata)
  );

  // CROSS-POWER
  logic              r_valid;
  logic [9:0]        r_tag;
  logic signed [7:0] r_re;
  logic signed [7:0] r_im;

  pcs_cross_power u_cross_power (
    .clk       (gclk_cross_power),
    .reset_n   (core_reset_n),
    .in_valid  (cpb_valid),
    .in_tag    (cpb_tag),
    .in_a_re   (cpa_re),
    .in_a_im   (cpa_im),
    .in_b_re   (cpb_re),
    .in_b_im   (cpb_im),
    .out_valid (r_valid),
    .out_tag   (r_tag),
    .out_re    (r_re),
    .out_im    (r_im)
  );

  // TRANSPOSE
  logic        xp0_en;
  logic        xp0_we;
  logic [3:0]  xp0_mask;
  logic [8:0]  xp0_addr;
  logic [31:0] xp0_wdata;
  logic [31:0] xp0_rdata;
  logic        xp1_en;
  logic [8:0]  xp1_addr;
  logic [31:0] xp1_rdata;

  pcs_transpose #(.LANES (LANES)) u_transpose (
    .clk          (gclk_transpose),
    .reset_n      (core_reset_n),
    .cmd_valid    (xpose_cmd_valid),
    .cmd_row      (xpose_cmd_row),
    .cmd_index    (xpose_cmd_index),
    .r_valid      (r_valid),
    .r_tag        (r_tag),
    .r_re         (r_re),
    .r_im         (r_im),
    .lane_a_valid (la_out_valid),
    .lane_a_index (la_out_index),
    .lane_a_tag   (la_out_tag),
    .lane_a_re    (la_out_re),
    .lane_a_im    (la_out_im),
    .lane_b_valid (lb_out_valid),
    .lane_b_index (lb_out_index),
    .lane_b_tag   (lb_out_tag),
    .lane_b_re    (lb_out_re),
    .lane_b_im    (lb_out_im),
    .a_valid      (xa_valid),
    .a_first      (xa_first),
    .a_tag        (xa_tag),
    .a_re         (xa_re),
    .a_im         (xa_im),
    .b_valid      (xb_valid),
    .b_first      (xb_first),
    .b_tag        (xb_tag),
    .b_re         (xb_re),
    .b_im         (xb_im),
    .ram_p0_en    (xp0_en),
    .ram_p0_we    (xp0_we),
    .ram_p0_mask  (xp0_mask),
    .ram_p0_addr  (xp0_addr),
    .ram_p0_wdata (xp0_wdata),
    .ram_p0_rdata (xp0_rdata),
    .ram_p1_en    (xp1_en),
    .ram_p1_addr  (xp1_addr),
    .ram_p1_rdata (xp1_rdata)
  );

  pcs_ram_512x32 u_xpose (
    .clk      (gclk_transpose),
    .p0_en    (xp0_en),
    .p0_we    (xp0_we),
    .p0_mask  (xp0_mask),
    .p0_addr  (xp0_addr),
    .p0_wdata (xp0_wdata),
    .p0_rdata (xp0_rdata),
    .p1_en    (xp1_en),
    .p1_addr  (xp1_addr),
    .p1_rdata (xp1_rdata)
  );

  // PEAK SEARCH
  logic signed [15:0] peak_value;
  logic signed [4:0]  dx;
  logic signed [4:0]  dy;
  logic               no_estimate;
  logic [8:0][15:0]   result_values;

  pcs_peak u_peak (
    .clk           (gclk_transpose),
    .reset_n       (core_reset_n),
    .start         (peak_start),
    .in_valid      ({pkb_valid, pka_valid}),
    .in_value      ({pkb_value, pka_value}),
    .in_row        ({pkb_row, pka_row}),
    .in_col        ({pkb_col, pka_col}),
    .peak_row      (peak_row),
    .peak_col      (peak_col),
    .peak_value    (peak_value),
    .nb_valid      (nba_valid),
    .nb_index      (nba_index),
    .nb_value      (nba_value),
    .result_valid  (result_valid),
    .dx            (dx),
    .dy            (dy),
    .no_estimate   (no_estimate),
    .result_values (result_values)
  );

  // ESTIMATE STREAM
  pcs_estimate_out u_estimate_out (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .result_valid      (result_valid),
    .dx                (dx),
    .dy                (dy),
    .no_estimate       (no_estimate),
    .result_values     (result_values),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tready (m_axis_est_tready),
    .last_offered      (),
    .est_count_word    (est_count_word),
    .shift_word        (shift_word),
    .est_dropped       (est_dropped)
  );

  // HISTOGRAM
  logic [11:0] gain;
  logic [9:0]  offset;
  logic        hist_p0_en;
  logic        hist_p0_we;
  logic [3:0]  hist_p0_mask;
  logic [7:0]  hist_p0_addr;
  logic [31:0] hist_p0_wdata;
  logic [31:0] hist_p0_rdata;
  logic        hist_p1_en;
  logic [7:0]  hist_p1_addr;
  logic [31:0] hist_p1_rdata;

  pcs_histogram u_histogram (
    .clk              (gclk_histogram),
    .reset_n          (core_reset_n),
    .a_pix_valid      (a_pix_valid),
    .a_pix_data       (a_pix_data),
    .a_pix_line_start (a_pix_line_start),
    .a_line_end       (a_line_end),
    .b_pix_valid      (b_pix_valid),
    .b_pix_data       (b_pix_data),
    .b_pix_line_start (b_pix_line_start),
    .b_line_end       (b_line_end),
    .period           (hist_period),
    .pct_low          (hist_low),
    .pct_high         (hist_high),
    .gain_auto        (gain_auto),
    .manual_gain      (gain_manual),
    .manual_offset    (offset_manual),
    .gain             (gain),
    .offset           (offset),
    .percentiles      (percentiles),
    .busy             (hist_busy),
    .hist_p0_en       (hist_p0_en),
    .hist_p0_we       (hist_p0_we),
    .hist_p0_mask     (hist_p0_mask),
    .hist_p0_addr     (hist_p0_addr),
    .hist_p0_wdata    (hist_p0_wdata),
    .hist_p1_en       (hist_p1_en),
    .hist_p1_addr     (hist_p1_addr),
    .hist_p1_rdata    (hist_p1_rdata)
  );

  pcs_ram_256x32 u_hist (
    .clk      (gclk_histogram),
    .p0_en    (hist_p0_en),
    .p0_we    (hist_p0_we),
    .p0_mask  (hist_p0_mask),
    .p0_addr  (hist_p0_addr),
    .p0_wdata (hist_p0_wdata),
    .p0_rdata (hist_p0_rdata),
    .p1_en    (hist_p1_en),
    .p1_addr  (hist_p1_addr),
    .p1_rdata (hist_p1_rdata)
  );

  assign gain_applied = {6'd0, offset, 4'd0, gain};

  // BLENDER
  logic       delay_a_p0_en;
  logic       delay_a_p0_we;
  logic       delay_a_p0_mask;
  logic [9:0] delay_a_p0_addr;
  logic [7:0] delay_a_p0_wdata;
  logic [7:0] delay_a_p0_rdata;
  logic       delay_a_p1_en;
  logic [9:0] delay_a_p1_addr;
  logic [7:0] delay_a_p1_rdata;
  logic       delay_b_p0_en;
  logic       delay_b_p0_we;
  logic       delay_b_p0_mask;
  logic [9:0] delay_b_p0_addr;
  logic [7:0] delay_b_p0_wdata;
  logic [7:0] delay_b_p0_rdata;
  logic       delay_b_p1_en;
  logic [9:0] delay_b_p1_addr;
  logic [7:0] delay_b_p1_rdata;

  pcs_blend #(.LANES (LANES)) u_blend (
    .clk                (gclk_blend),
    .clk_free           (clk_core),
    .reset_n            (core_reset_n),
    .a_pix_valid        (a_pix_valid),
    .a_pix_data         (a_pix_data),
    .a_pix_line_start   (a_pix_line_start),
    .a_pix_frame_start  (a_pix_frame_start),
    .a_line_end         (a_line_end),
    .a_resync           (a_resync),
    .b_pix_valid        (b_pix_valid),
    .b_pix_data         (b_pix_data),
    .b_pix_line_start   (b_pix_line_start),
    .b_pix_frame_start  (b_pix_frame_start),
    .b_line_end         (b_line_end),
    .b_resync           (b_resync),
    .result_valid       (result_valid),
    .result_dx          (dx),
    .result_dy          (dy),
    .result_no_estimate (no_estimate),
    .est_line           (est_line),
    .blend_enable       (blend_enable),
    .gain               (gain),
    .offset             (offset),
    .m_axis_pix_tdata   (m_axis_pix_tdata),
    .m_axis_pix_tvalid  (m_axis_pix_tvalid),
    .m_axis_pix_tready  (m_axis_pix_tready),
    .m_axis_pix_tlast   (m_axis_pix_tlast),
    .m_axis_pix_tuser   (m_axis_pix_tuser),
    .pix_overflow       (pix_overflow),
    .busy               (blend_busy),
    .delay_a_p0_en      (delay_a_p0_en),
    .delay_a_p0_we      (delay_a_p0_we),
    .delay_a_p0_mask    (delay_a_p0_mask),
    .delay_a_p0_addr    (delay_a_p0_addr),
    .delay_a_p0_wdata   (delay_a_p0_wdata),
    .delay_a_p1_en      (delay_a_p1_en),
    .delay_a_p1_addr    (delay_a_p1_addr),
    .delay_a_p1_rdata   (delay_a_p1_rdata),
    .delay_b_p0_en      (delay_b_p0_en),
    .delay_b_p0_we      (delay_b_p0_we),
    .delay_b_p0_mask    (delay_b_p0_mask),
    .delay_b_p0_addr    (delay_b_p0_addr),
    .delay_b_p0_wdata   (delay_b_p0_wdata),
    .delay_b_p1_en      (delay_b_p1_en),
    .delay_b_p1_addr    (delay_b_p1_addr),
    .delay_b_p1_rdata   (delay_b_p1_rdata)
  );

  pcs_ram_1024x8 u_delay_a (
    .clk      (gclk_blend),
    .p0_en    (delay_a_p0_en),
    .p0_we    (delay_a_p0_we),
    .p0_mask  (delay_a_p0_mask),
    .p0_addr  (delay_a_p0_addr),
    .p0_wdata (delay_a_p0_wdata),
    .p0_rdata (delay_a_p0_rdata),
    .p1_en    (delay_a_p1_en),
    .p1_addr  (delay_a_p1_addr),
    .p1_rdata (delay_a_p1_rdata)
  );

  pcs_ram_1024x8 u_delay_b (
    .clk      (gclk_blend),
    .p0_en    (delay_b_p0_en),
    .p0_we    (delay_b_p0_we),
    .p0_mask  (delay_b_p0_mask),
    .p0_addr  (delay_b_p0_addr),
    .p0_wdata (delay_b_p0_wdata),
    .p0_rdata (delay_b_p0_rdata),
    .p1_en    (delay_b_p1_en),
    .p1_addr  (delay_b_p1_addr),
    .p1_rdata (delay_b_p1_rdata)
  );

endmodule
