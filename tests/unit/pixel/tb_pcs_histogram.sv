// Histogram against the reference model: runs of equal pixels, aligned and offset cameras.
`timescale 1ns/1ps
module tb_pcs_histogram;

  localparam int MAX_LINES   = 2800;
  localparam int MAX_PERIODS = 16;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #6.6665 clk = ~clk;

  logic        a_pix_valid = 1'b0;
  logic [7:0]  a_pix_data = '0;
  logic        a_pix_line_start = 1'b0;
  logic        a_line_end = 1'b0;
  logic        b_pix_valid = 1'b0;
  logic [7:0]  b_pix_data = '0;
  logic        b_pix_line_start = 1'b0;
  logic        b_line_end = 1'b0;
  logic [10:0] period;
  logic        gain_auto = 1'b1;
  logic [11:0] gain;
  logic [9:0]  offset;
  logic [31:0] percentiles;
  logic        busy;
  logic        p0_en;
  logic        p0_we;
  logic [3:0]  p0_mask;
  logic [7:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic [31:0] p0_rdata;
  logic        p1_en;
  logic [7:0]  p1_addr;
  logic [31:0] p1_rdata;

  pcs_histogram dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .a_pix_valid      (a_pix_valid),
    .a_pix_data       (a_pix_data),
    .a_pix_line_start (a_pix_line_start),
    .a_line_end       (a_line_end),
    .b_pix_valid      (b_pix_valid),
    .b_pix_data       (b_pix_data),
    .b_pix_line_start (b_pix_line_start),
    .b_line_end       (b_line_end),
    .period           (period),
    .pct_low          (8'd13),
    .pct_high         (8'd243),
    .gain_auto        (gain_auto),
    .manual_gain      (12'd333),
    .manual_offset    (10'h3F0),
    .gain             (gain),
    .offset           (offset),
    .percentiles      (percentiles),
    .busy             (busy),
    .hist_p0_en       (p0_en),
    .hist_p0_we       (p0_we),
    .hist_p0_mask     (p0_mask),
    .hist_p0_addr     (p0_addr),
    .hist_p0_wdata    (p0_wdata),
    .hist_p1_en       (p1_en),
    .hist_p1_addr     (p1_addr),
    .hist_p1_rdata    (p1_rdata)
  );

  pcs_ram_256x32 u_hist (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_mask  (p0_mask),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  defparam u_hist.u_macro.VERBOSE = 0;

  // VECTORS
  logic [7:0]  a_pixels [MAX_LINES * 48];
  logic [7:0]  b_pixels [MAX_LINES * 48];
  logic [63:0] starts [MAX_LINES];
  logic [31:0] counts [MAX_PERIODS * 256];
  logic [31:0] expected [MAX_PERIODS * 3];
  logic [23:0] line_gains [MAX_LINES];
  int          b_lines_seen = 0;
  int          lines;
  int          periods;
  int          errors = 0;
  int          cycle = 0;
  string       folder;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic send_line(input bit camera_b, input int line);
    for (int column = 0; column < 48; column++) begin
      @(negedge clk);
      if (camera_b) begin
        b_pix_valid      = 1'b1;
        b_pix_data       = b_pixels[line * 48 + column];
        b_pix_line_start = column == 0;
        b_line_end       = column == 47;
      end else begin
        a_pix_valid      = 1'b1;
        a_pix_data       = a_pixels[line * 48 + column];
        a_pix_line_start = column == 0;
        a_line_end       = column == 47;
      end
    end
    @(negedge clk);
    if (camera_b) begin
      b_pix_valid = 1'b0;
      b_line_end  = 1'b0;
    end else begin
      a_pix_valid = 1'b0;
      a_line_end  = 1'b0;
    end
  endtask

  task automatic camera(input bit camera_b);
    for (int line = 0; line < lines; line++) begin
      int at;
      at = camera_b ? starts[line][31:0] : starts[line][63:32];
      while (cycle < at) @(posedge clk);
      send_line(camera_b, line);
    end
  endtask

  // CHECKS
  // The memory holds each period's counts when the scan starts, and the results follow
  // the end of the period.
  int scans = 0;
  int ends = 0;

  always @(posedge clk) begin
    if (reset_n && dut.start_scan) begin
      for (int bin = 0; bin < 256; bin++) begin
        if (u_hist.u_macro.mem[bin] !== counts[scans * 256 + bin]) begin
          $error("period %0d bin %0d: memory %h, model %h", scans, bin, u_hist.u_macro.mem[bin],
                 counts[scans * 256 + bin]);
          errors++;
        end
      end
      scans++;
    end
    if (reset_n && dut.period_end) begin
      ends++;
      @(posedge clk);
      if (percentiles !== expected[3 * (ends - 1)]) begin
        $error("period %0d: percentiles %h, model %h", ends - 1, percentiles, expected[3 * (ends - 1)]);
        errors++;
      end
    end
  end

  // Each line of camera B takes the gain and offset in force at its first pixel.
  always @(posedge clk) begin
    if (reset_n && b_pix_valid && b_pix_line_start) begin
      if ({gain, offset} !== {line_gains[b_lines_seen][21:10], line_gains[b_lines_seen][9:0]}) begin
        $error("camera B line %0d: gain %0d offset %h, model %0d %h", b_lines_seen, gain, offset,
               line_gains[b_lines_seen][21:10], line_gains[b_lines_seen][9:0]);
        errors++;
      end
      b_lines_seen++;
    end
  end

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors folder");
    $readmemh({folder, "/hist_a.hex"}, a_pixels);
    $readmemh({folder, "/hist_b.hex"}, b_pixels);
    $readmemh({folder, "/hist_start.hex"}, starts);
    $readmemh({folder, "/hist_counts.hex"}, counts);
    $readmemh({folder, "/hist_expected.hex"}, expected);
    $readmemh({folder, "/hist_line_gain.hex"}, line_gains);
    file = $fopen({folder, "/hist_config.txt"}, "r");
    if ($fscanf(file, "%d %d %d", period, lines, periods) != 3) $fatal(1, "bad config");
    $fclose(file);
    if ($test$plusargs("inject")) counts[300] = counts[300] + 1;

    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    fork
      camera(1'b0);
      camera(1'b1);
    join
    repeat (2000) @(posedge clk);

    if (scans != periods || ends != periods) begin
      $error("%0d scans and %0d period ends, model %0d periods", scans, ends, periods);
      errors++;
    end
    gain_auto = 1'b0;
    @(posedge clk);
    #1;
    if (gain !== 12'd333 || offset !== 10'h3F0) begin
      $error("manual gain not applied");
      errors++;
    end
    if (busy) begin
      $error("busy with nothing to do");
      errors++;
    end
    if (errors == 0) $display("PASS tb_pcs_histogram: %0d periods of %0d lines", periods, period);
    else $error("FAIL tb_pcs_histogram: %0d errors", errors);
    $finish;
  end

endmodule
