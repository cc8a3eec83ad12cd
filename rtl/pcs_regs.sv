// AXI4-Lite slave and register bank on clk_cfg.
module pcs_regs (
  input  logic        clk_cfg,
  input  logic        reset_cfg_n,
  input  logic        clk_core,
  input  logic        reset_core_n,
  input  logic        scan_en,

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

  // BANK OUTPUTS, READ BY CLK_CORE
  output logic        est_enable,
  output logic        blend_enable,
  output logic        gain_auto,
  output logic [10:0] hist_period,
  output logic [7:0]  hist_low,
  output logic [7:0]  hist_high,
  output logic [11:0] gain_manual,
  output logic [9:0]  offset_manual,

  // CORE REGISTER IMAGES, ON CLK_CORE
  input  logic [6:0]  status,
  input  logic [31:0] gain_applied,
  input  logic [31:0] percentiles,
  input  logic [31:0] shift,
  input  logic [31:0] est_count,
  input  logic [31:0] line_count,

  // CORE EVENTS, ONE-CYCLE PULSES ON CLK_CORE
  input  logic        pix_overflow,
  input  logic        est_dropped,
  input  logic        fifo_a_overflow,
  input  logic        fifo_b_overflow
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5043_5301;
  localparam logic [10:0] PERIOD_LIMIT = 11'd1365;

  // Word indexes of the map
  localparam logic [3:0] ID           = 4'd0;
  localparam logic [3:0] CTRL         = 4'd1;
  localparam logic [3:0] STATUS       = 4'd2;
  localparam logic [3:0] STICKY       = 4'd3;
  localparam logic [3:0] HIST_PERIOD  = 4'd4;
  localparam logic [3:0] HIST_PCT     = 4'd5;
  localparam logic [3:0] GAIN         = 4'd6;
  localparam logic [3:0] GAIN_APPLIED = 4'd7;
  localparam logic [3:0] PERCENTILES  = 4'd8;
  localparam logic [3:0] SHIFT        = 4'd9;
  localparam logic [3:0] EST_COUNT    = 4'd10;
  localparam logic [3:0] LINE_COUNT   = 4'd11;

  // Unaligned addresses and those past LINE_COUNT are answered with SLVERR
  function automatic logic mapped(input logic [11:0] address);
    mapped = address[1:0] == 2'b00 && address[11:2] <= 10'(LINE_COUNT);
  endfunction

  // EVENT STRETCH ON CLK_CORE
  // A one-cycle event is held for a second clk_core cycle, so exactly one clk_cfg
  // edge of the 2:1 pair samples it.
  logic [3:0] event_pulse;
  logic [3:0] event_held;
  logic [3:0] event_seen;

  assign event_pulse = {fifo_b_overflow, fifo_a_overflow, est_dropped, pix_overflow};

  always_ff @(posedge clk_core) begin
    if (!reset_core_n) begin
      event_held <= '0;
    end else begin
      event_held <= event_pulse;
    end
  end

  assign event_seen = event_pulse | event_held;

  // WRITE CHANNELS
  // The address and data holds, the bank and the read data each sit behind their own
  // clock gate, which opens only for a transfer or a reset, so the bus costs no clock
  // power while it is idle.
  logic        aw_taken;
  logic        w_taken;
  logic        aw_held;
  logic        w_held;
  logic        write_now;
  logic        hold_clk;
  logic [3:0]  aw_index;
  logic        aw_mapped;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;

  assign s_axil_awready = reset_cfg_n && !aw_held && !s_axil_bvalid;
  assign s_axil_wready  = reset_cfg_n && !w_held && !s_axil_bvalid;
  assign aw_taken       = s_axil_awvalid && s_axil_awready;
  assign w_taken        = s_axil_wvalid && s_axil_wready;
  assign write_now      = aw_held && w_held;

  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (aw_taken) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (w_taken) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
    end
  end

  pcs_clock_gate u_gate_hold (
    .clk         (clk_cfg),
    .enable      (aw_taken || w_taken),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (aw_taken) begin
      aw_index  <= s_axil_awaddr[5:2];
      aw_mapped <= mapped(s_axil_awaddr);
    end
    if (w_taken) begin
      w_data   <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else if (write_now) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= aw_mapped ? OKAY : SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // BANK
  // Bytes without a strobe keep their bits. HIST_PERIOD is limited after the merge,
  // on the whole 32-bit value.
  logic        bank_clk;
  logic        write_ctrl;
  logic        write_period;
  logic        write_pct;
  logic        write_gain;
  logic        write_sticky;
  logic [31:0] period_written;
  logic [10:0] period_next;

  assign write_ctrl   = write_now && aw_mapped && aw_index == CTRL;
  assign write_period = write_now && aw_mapped && aw_index == HIST_PERIOD;
  assign write_pct    = write_now && aw_mapped && aw_index == HIST_PCT;
  assign write_gain   = write_now && aw_mapped && aw_index == GAIN;
  assign write_sticky = write_now && aw_mapped && aw_index == STICKY && w_strobe[0];

  assign period_written = {w_strobe[3] ? w_data[31:24] : 8'h00,
                           w_strobe[2] ? w_data[23:16] : 8'h00,
                           w_strobe[1] ? w_data[15:8] : {5'b00000, hist_period[10:8]},
                           w_strobe[0] ? w_data[7:0] : hist_period[7:0]};
  assign period_next    = period_written == '0 ? 11'd1
                        : (period_written > 32'(PERIOD_LIMIT) ? PERIOD_LIMIT : period_written[10:0]);

  pcs_clock_gate u_gate_bank (
    .clk         (clk_cfg),
    .enable      (write_ctrl || write_period || write_pct || write_gain || !reset_cfg_n),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!reset_cfg_n) begin
      est_enable   <= 1'b1;
      blend_enable <= 1'b1;
      gain_auto    <= 1'b1;
    end else if (write_ctrl && w_strobe[0]) begin
      est_enable   <= w_data[0];
      blend_enable <= w_data[1];
      gain_auto    <= w_data[2];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_cfg_n) begin
      hist_period <= 11'd1024;
    end else if (write_period) begin
      hist_period <= period_next;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_cfg_n) begin
      hist_low  <= 8'h0D;
      hist_high <= 8'hF3;
    end else if (write_pct) begin
      if (w_strobe[0]) begin
        hist_low <= w_data[7:0];
      end
      if (w_strobe[1]) begin
        hist_high <= w_data[15:8];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_cfg_n) begin
      gain_manual   <= 12'h100;
      offset_manual <= '0;
    end else if (write_gain) begin
      if (w_strobe[0]) begin
        gain_manual[7:0] <= w_data[7:0];
      end
      if (w_strobe[1]) begin
        gain_manual[11:8] <= w_data[11:8];
      end
      if (w_strobe[2]) begin
        offset_manual[7:0] <= w_data[23:16];
      end
      if (w_strobe[3]) begin
        offset_manual[9:8] <= w_data[25:24];
      end
    end
  end

  // STICKY
  // An event in the cycle of a clearing write wins, so no event is lost.
  logic [3:0] sticky;
  logic [3:0] sticky_clear;

  assign sticky_clear = write_sticky ? w_data[3:0] : 4'b0000;

  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      sticky <= '0;
    end else if (write_sticky || event_seen != '0) begin
      sticky <= (sticky & ~sticky_clear) | event_seen;
    end
  end

  // READ CHANNEL
  logic        ar_held;
  logic [3:0]  ar_index;
  logic        ar_mapped;
  logic [31:0] read_value;

  assign s_axil_arready = reset_cfg_n && !ar_held && !s_axil_rvalid;

  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      ar_held <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      ar_held <= 1'b1;
    end else begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_arvalid && s_axil_arready) begin
      ar_index  <= s_axil_araddr[5:2];
      ar_mapped <= mapped(s_axil_araddr);
    end
  end

  // The core images are sampled here, by the read data register alone, so a read sees
  // every bit of a count from the same clk_core cycle.
  always_comb begin
    case (ar_index)
      ID:           read_value = ID_VALUE;
      CTRL:         read_value = {29'b0, gain_auto, blend_enable, est_enable};
      STATUS:       read_value = {25'b0, status};
      STICKY:       read_value = {28'b0, sticky};
      HIST_PERIOD:  read_value = {21'b0, hist_period};
      HIST_PCT:     read_value = {16'b0, hist_high, hist_low};
      GAIN:         read_value = {6'b0, offset_manual, 4'b0, gain_manual};
      GAIN_APPLIED: read_value = gain_applied & 32'h03FF_0FFF;
      PERCENTILES:  read_value = percentiles;
      SHIFT:        read_value = shift & 32'h03FF_FFFF;
      EST_COUNT:    read_value = est_count;
      LINE_COUNT:   read_value = line_count;
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!reset_cfg_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  logic read_clk;

  pcs_clock_gate u_gate_read (
    .clk         (clk_cfg),
    .enable      (ar_held || !reset_cfg_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_cfg_n) begin
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else if (ar_held) begin
      s_axil_rresp <= ar_mapped ? OKAY : SLVERR;
      s_axil_rdata <= ar_mapped ? read_value : '0;
    end
  end

endmodule
