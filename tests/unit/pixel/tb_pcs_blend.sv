// Blender against the reference model: shifts, frame pairing, a cut frame, gains and backpressure.
`timescale 1ns/1ps
module tb_pcs_blend #(
  parameter int LANES = 2
);

  localparam int MAX_LINES     = 128;
  localparam int MAX_ESTIMATES = 16;
  localparam int LATENCY_LIMIT = 8 * 375 + 16;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #6.6665 clk = ~clk;

  logic        a_pix_valid = 1'b0;
  logic [7:0]  a_pix_data = '0;
  logic        a_pix_line_start = 1'b0;
  logic        a_pix_frame_start = 1'b0;
  logic        a_line_end = 1'b0;
  logic        b_pix_valid = 1'b0;
  logic [7:0]  b_pix_data = '0;
  logic        b_pix_line_start = 1'b0;
  logic        b_pix_frame_start = 1'b0;
  logic        b_line_end = 1'b0;
  logic        b_resync = 1'b0;
  logic        result_valid = 1'b0;
  logic [4:0]  result_dx = '0;
  logic [4:0]  result_dy = '0;
  logic [15:0] est_line = '0;
  logic [11:0] gain = 12'd256;
  logic [9:0]  offset = '0;
  logic [7:0]  tdata;
  logic        tvalid;
  logic        tready = 1'b1;
  logic        tlast;
  logic        tuser;
  logic        pix_overflow;
  logic        busy;
  logic        a0_en, a0_we, a0_mask, a1_en, b0_en, b0_we, b0_mask, b1_en;
  logic [9:0]  a0_addr, a1_addr, b0_addr, b1_addr;
  logic [7:0]  a0_wdata, a0_rdata, a1_rdata, b0_wdata, b0_rdata, b1_rdata;

  pcs_blend #(.LANES(LANES)) dut (
    .clk                (clk),
    .clk_free           (clk),
    .reset_n            (reset_n),
    .a_pix_valid        (a_pix_valid),
    .a_pix_data         (a_pix_data),
    .a_pix_line_start   (a_pix_line_start),
    .a_pix_frame_start  (a_pix_frame_start),
    .a_line_end         (a_line_end),
    .a_resync           (1'b0),
    .b_pix_valid        (b_pix_valid),
    .b_pix_data         (b_pix_data),
    .b_pix_line_start   (b_pix_line_start),
    .b_pix_frame_start  (b_pix_frame_start),
    .b_line_end         (b_line_end),
    .b_resync           (b_resync),
    .result_valid       (result_valid),
    .result_dx          (result_dx),
    .result_dy          (result_dy),
    .result_no_estimate (1'b0),
    .est_line           (est_line),
    .blend_enable       (1'b1),
    .gain               (gain),
    .offset             (offset),
    .m_axis_pix_tdata   (tdata),
    .m_axis_pix_tvalid  (tvalid),
    .m_axis_pix_tready  (tready),
    .m_axis_pix_tlast   (tlast),
    .m_axis_pix_tuser   (tuser),
    .pix_overflow       (pix_overflow),
    .busy               (busy),
    .delay_a_p0_en      (a0_en),
    .delay_a_p0_we      (a0_we),
    .delay_a_p0_mask    (a0_mask),
    .delay_a_p0_addr    (a0_addr),
    .delay_a_p0_wdata   (a0_wdata),
    .delay_a_p1_en      (a1_en),
    .delay_a_p1_addr    (a1_addr),
    .delay_a_p1_rdata   (a1_rdata),
    .delay_b_p0_en      (b0_en),
    .delay_b_p0_we      (b0_we),
    .delay_b_p0_mask    (b0_mask),
    .delay_b_p0_addr    (b0_addr),
    .delay_b_p0_wdata   (b0_wdata),
    .delay_b_p1_en      (b1_en),
    .delay_b_p1_addr    (b1_addr),
    .delay_b_p1_rdata   (b1_rdata)
  );

  pcs_ram_1024x8 u_delay_a (
    .clk (clk), .p0_en (a0_en), .p0_we (a0_we), .p0_mask (a0_mask), .p0_addr (a0_addr),
    .p0_wdata (a0_wdata), .p0_rdata (a0_rdata), .p1_en (a1_en), .p1_addr (a1_addr),
    .p1_rdata (a1_rdata)
  );

  pcs_ram_1024x8 u_delay_b (
    .clk (clk), .p0_en (b0_en), .p0_we (b0_we), .p0_mask (b0_mask), .p0_addr (b0_addr),
    .p0_wdata (b0_wdata), .p0_rdata (b0_rdata), .p1_en (b1_en), .p1_addr (b1_addr),
    .p1_rdata (b1_rdata)
  );

  defparam u_delay_a.u_macro.VERBOSE = 0;
  defparam u_delay_b.u_macro.VERBOSE = 0;

  // VECTORS
  logic [7:0]  a_pixels [MAX_LINES * 48];
  logic [7:0]  b_pixels [MAX_LINES * 48];
  logic [31:0] a_starts [MAX_LINES];
  logic [31:0] b_starts [MAX_LINES];
  logic [23:0] b_gains [MAX_LINES];
  logic [63:0] estimates [MAX_ESTIMATES];
  logic [31:0] expected [MAX_LINES * 49];
  int          a_lines;
  int          b_lines;
  int          estimate_count;
  int          out_lines;
  int          resync_on;
  int          resync_off;
  int          ready_percent = 100;
  bit          check_latency = 1'b0;
  bit          cameras_stopped = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          latency_max = 0;
  int          a_time [MAX_LINES * 48];
  int          b_time [MAX_LINES * 48];
  string       folder;

  always @(posedge clk) cycle <= cycle + 1;

  // CAMERAS
  // Pixels follow one a cycle with an occasional idle cycle, as the input unit gives
  // them when its FIFO runs dry. The latency run sends strips of 48 cycles, which the
  // offset bound assumes.
  task automatic camera(input bit camera_b);
    int count;
    count = camera_b ? b_lines : a_lines;
    for (int line = 0; line < count; line++) begin
      int at;
      at = camera_b ? b_starts[line][31:1] : a_starts[line][31:1];
      while (cycle < at) @(posedge clk);
      for (int column = 0; column < 48; column++) begin
        @(negedge clk);
        if (column != 0 && !check_latency && $urandom_range(9) == 0) begin
          if (camera_b) b_pix_valid = 1'b0;
          else a_pix_valid = 1'b0;
          @(negedge clk);
        end
        if (camera_b) begin
          if (column == 0) {gain, offset} = {b_gains[line][21:10], b_gains[line][9:0]};
          b_pix_valid       = 1'b1;
          b_pix_data        = b_pixels[line * 48 + column];
          b_pix_line_start  = column == 0;
          b_pix_frame_start = column == 0 && b_starts[line][0];
          b_line_end        = column == 47;
          b_time[line * 48 + column] = cycle;
        end else begin
          a_pix_valid       = 1'b1;
          a_pix_data        = a_pixels[line * 48 + column];
          a_pix_line_start  = column == 0;
          a_pix_frame_start = column == 0 && a_starts[line][0];
          a_line_end        = column == 47;
          a_time[line * 48 + column] = cycle;
        end
      end
      @(negedge clk);
      if (camera_b) b_pix_valid = 1'b0;
      else a_pix_valid = 1'b0;
    end
  endtask

  task automatic results;
    for (int index = 0; index < estimate_count; index++) begin
      while (cycle < estimates[index][63:32]) @(posedge clk);
      @(negedge clk);
      result_valid = 1'b1;
      est_line     = estimates[index][31:16];
      result_dx    = estimates[index][12:8];
      result_dy    = estimates[index][4:0];
      // A closed peak region holds its pulse, so the pulse is sometimes longer.
      repeat ($urandom_range(1, 4)) @(negedge clk);
      result_valid = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    b_resync = (cycle >= resync_on) && (cycle < resync_off) || cameras_stopped;
    tready   = $urandom_range(99) < ready_percent;
  end

  // OUTPUT CHECK
  int out_line = 0;
  int out_column = 0;
  int a_first_seen = 0;

  always @(posedge clk) begin
    if (reset_n && tvalid && tready) begin
      logic [31:0] info;
      int          source;
      int          dx;
      int          earliest;
      info = expected[out_line * 49 + 48];
      if (out_line >= out_lines) begin
        $error("output line %0d beyond the %0d expected", out_line, out_lines);
        errors++;
      end else if (tdata !== expected[out_line * 49 + out_column][7:0]) begin
        $error("line %0d column %0d: %0d, model %0d", out_line, out_column, tdata,
               expected[out_line * 49 + out_column][7:0]);
        errors++;
      end
      if (tlast !== (out_column == 47) || tuser !== (out_column == 0 && a_starts[out_line][0])) begin
        $error("line %0d column %0d: tlast %b tuser %b", out_line, out_column, tlast, tuser);
        errors++;
      end
      if (check_latency) begin
        source   = info[31:16];
        dx       = $signed(info[15:8]);
        earliest = a_time[out_line * 48 + out_column];
        if (source != 16'hFFFF && out_column - dx >= 0 && out_column - dx < 48
            && b_time[source * 48 + out_column - dx] < earliest) begin
          earliest = b_time[source * 48 + out_column - dx];
        end
        if (cycle - earliest > latency_max) latency_max = cycle - earliest;
        if (cycle - earliest > LATENCY_LIMIT) begin
          $error("line %0d column %0d leaves %0d cycles after its earliest input", out_line,
                 out_column, cycle - earliest);
          errors++;
        end
      end
      if (out_column == 47) begin
        out_column = 0;
        out_line++;
      end else begin
        out_column++;
      end
    end
    if (reset_n && pix_overflow) begin
      $error("delay overflow");
      errors++;
    end
  end

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors folder");
    void'($value$plusargs("ready=%d", ready_percent));
    if ($test$plusargs("latency")) check_latency = 1'b1;
    $readmemh({folder, "/blend_a.hex"}, a_pixels);
    $readmemh({folder, "/blend_b.hex"}, b_pixels);
    $readmemh({folder, "/blend_a_start.hex"}, a_starts);
    $readmemh({folder, "/blend_b_start.hex"}, b_starts);
    $readmemh({folder, "/blend_gain.hex"}, b_gains);
    $readmemh({folder, "/blend_estimate.hex"}, estimates);
    $readmemh({folder, "/blend_expected.hex"}, expected);
    file = $fopen({folder, "/blend_config.txt"}, "r");
    if ($fscanf(file, "%d %d %d %d %d %d", a_lines, b_lines, estimate_count, out_lines,
                resync_on, resync_off) != 6) $fatal(1, "bad config");
    $fclose(file);
    if ($test$plusargs("inject")) expected[5 * 49 + 20] = expected[5 * 49 + 20] ^ 32'd1;

    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    fork
      camera(1'b0);
      camera(1'b1);
      results;
    join

    // Camera B stops and holds its FIFO in reset, which releases the lines that wait for
    // its lines beyond the end of the frame. The latency run leaves that to the wait
    // limit.
    repeat (3000) @(posedge clk);
    cameras_stopped = !check_latency;
    repeat (6000) @(posedge clk);

    if (out_line != out_lines) begin
      $error("%0d output lines, model %0d", out_line, out_lines);
      errors++;
    end
    if (busy) begin
      $error("busy with nothing to do");
      errors++;
    end
    if (errors == 0) $display("PASS tb_pcs_blend: %0d lines, largest latency %0d cycles", out_line,
                              latency_max);
    else $error("FAIL tb_pcs_blend: %0d errors", errors);
    $finish;
  end

endmodule
