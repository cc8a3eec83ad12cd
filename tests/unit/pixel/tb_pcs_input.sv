// Input unit against the reference model: line rules, resets of each side, row pairs and the gated region.
`timescale 1ns/1ps
module tb_pcs_input;

  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_PAIRS   = 32;
  localparam real CORE_PERIOD = 13.333;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  real  pix_half = 5.882;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(pix_half) clk_pix = ~clk_pix;

  logic        rst_pix_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [7:0]  cam_data = '0;
  logic        cam_valid = 1'b0;
  logic        cam_line_start = 1'b0;
  logic        cam_frame_start = 1'b0;
  logic        region_enable = 1'b1;
  logic        enable_latch;
  logic        clk_region;
  logic        fifo_not_empty;
  logic        busy;
  logic        pix_valid;
  logic [7:0]  pix_data;
  logic [5:0]  pix_col;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic        line_end;
  logic [15:0] line_number;
  logic        pair_ready;
  logic [14:0] pair_m;
  logic        rd_valid = 1'b0;
  logic [4:0]  rd_col = '0;
  logic [15:0] rd_re;
  logic [15:0] rd_im;
  logic        pair_release = 1'b0;
  logic        resync;
  logic        fifo_overflow;

  // REGION CLOCK
  // The gate passes an edge when the enable was high in the cycle before it, as the
  // integrated gating cell does.
  always_latch begin
    if (!clk_core) enable_latch = region_enable;
  end
  assign clk_region = clk_core & enable_latch;

  pcs_input dut (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .cam_data        (cam_data),
    .cam_valid       (cam_valid),
    .cam_line_start  (cam_line_start),
    .cam_frame_start (cam_frame_start),
    .clk_core        (clk_core),
    .clk_region      (clk_region),
    .rst_core_n      (rst_core_n),
    .test_mode       (1'b0),
    .region_enable   (region_enable),
    .fifo_not_empty  (fifo_not_empty),
    .busy            (busy),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_col         (pix_col),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .line_end        (line_end),
    .line_number     (line_number),
    .pair_ready      (pair_ready),
    .pair_m          (pair_m),
    .rd_valid        (rd_valid),
    .rd_col          (rd_col),
    .rd_re           (rd_re),
    .rd_im           (rd_im),
    .pair_release    (pair_release),
    .resync          (resync),
    .fifo_overflow   (fifo_overflow)
  );

  // VECTORS
  logic [19:0] stream [MAX_ENTRIES];
  logic [31:0] pixels [MAX_ENTRIES];
  logic [31:0] pairs [MAX_PAIRS * 33];
  int          entry_count;
  int          pixel_count;
  int          pair_count;
  int          errors = 0;
  int          seen = 0;
  int          pairs_read = 0;
  bit          row_pass = 1'b0;
  bit          gate_region = 1'b1;
  bit          overflow_run = 1'b0;
  bit          checking = 1'b0;
  int          overflows = 0;
  bit          expect_frame = 1'b0;
  int          next_column = 0;
  string       folder;

  // SEQUENCER
  // The region is open in a cycle when not-empty or busy was high in the cycle before,
  // or a row pass runs.
  int  hold_timer = 0;
  bit  held = 1'b0;

  always @(posedge clk_core) begin
    region_enable <= !gate_region || fifo_not_empty || busy || row_pass;
    if (overflow_run && !held && seen >= 300) begin
      held       = 1'b1;
      hold_timer = 3000;
    end else if (hold_timer > 0) begin
      hold_timer--;
    end
  end

  task automatic row_pass_run;
    forever begin
      @(posedge clk_core);
      if (pair_ready && rst_core_n && rst_pix_n && hold_timer == 0) begin
        int base;
        base = pairs_read * 33;
        if (overflow_run) begin
        end else if (pairs_read >= pair_count) begin
          $error("pair %0d beyond the %0d expected", pairs_read, pair_count);
          errors++;
        end else if (pair_m !== pairs[base][14:0]) begin
          $error("pair %0d: m %0d, model %0d", pairs_read, pair_m, pairs[base]);
          errors++;
        end
        row_pass = 1'b1;
        @(posedge clk_core);
        // Data of a read comes in the second cycle after it, so the check runs one step
        // behind the reads.
        for (int column = 0; column < 33; column++) begin
          @(negedge clk_core);
          rd_valid = column < 32;
          rd_col   = 5'(column);
          @(posedge clk_core);
          #1;
          if (!overflow_run && column >= 1 && {rd_re, rd_im} !== pairs[base + column]) begin
            $error("pair %0d column %0d: %h %h, model %h", pairs_read, column - 1, rd_re, rd_im,
                   pairs[base + column]);
            errors++;
          end
        end
        @(negedge clk_core);
        rd_valid     = 1'b0;
        pair_release = 1'b1;
        @(negedge clk_core);
        pair_release = 1'b0;
        row_pass     = 1'b0;
        pairs_read++;
      end
    end
  endtask

  // CAMERA
  // The reset is asserted once everything before it has left the unit, and released
  // after the minimum length while the camera goes on.
  task automatic reset_side(input int kind);
    wait (!fifo_not_empty && !busy && !pair_ready && !row_pass);
    #($urandom_range(100) * 0.1);
    if (kind == 1) rst_pix_n = 1'b0;
    else rst_core_n = 1'b0;
    fork
      begin
        #(5 * CORE_PERIOD + 0.1);
        rst_pix_n  = 1'b1;
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  task automatic camera;
    for (int index = 0; index < entry_count; index++) begin
      int gap;
      gap = stream[index][19:12];
      if (stream[index][11:10] != 2'd0) begin
        @(negedge clk_pix);
        cam_valid = 1'b0;
        repeat (3) @(negedge clk_pix);
        reset_side(stream[index][11:10]);
      end
      repeat (gap) begin
        @(negedge clk_pix);
        cam_valid = 1'b0;
      end
      @(negedge clk_pix);
      cam_valid       = 1'b1;
      cam_data        = stream[index][7:0];
      cam_line_start  = stream[index][8];
      cam_frame_start = stream[index][9];
    end
    @(negedge clk_pix);
    cam_valid = 1'b0;
  endtask

  // OUTPUT CHECK
  // Pairs left unreleased fill the line buffer and then the FIFO. Lines then must stay
  // whole until the loss, and the next pixel delivered must be a frame start.
  always @(posedge clk_core) begin
    if (!checking) begin
    end else if (overflow_run) begin
      if (fifo_overflow) begin
        overflows++;
        expect_frame = 1'b1;
      end
      if (pix_valid) begin
        if ((expect_frame && !pix_frame_start) || (!pix_line_start && pix_col != 6'(next_column))) begin
          $error("after %0d overflows: column %0d frame start %b", overflows, pix_col, pix_frame_start);
          errors++;
        end
        expect_frame = 1'b0;
        next_column  = pix_col + 1;
        seen++;
      end
    end else if (pix_valid) begin
      logic [31:0] want;
      want = pixels[seen];
      if (seen >= pixel_count) begin
        $error("pixel %0d beyond the %0d expected", seen, pixel_count);
        errors++;
      end else if (pix_data !== want[7:0] || pix_col !== want[13:8]
                   || pix_line_start !== want[14] || pix_frame_start !== want[15]
                   || line_end !== want[16] || line_number !== {1'b0, want[31:17]}) begin
        $error("pixel %0d: %h col %0d ls %b fs %b end %b line %0d, model %h", seen, pix_data,
               pix_col, pix_line_start, pix_frame_start, line_end, line_number, want);
        errors++;
      end
      seen++;
    end
    if (checking && fifo_overflow && !overflow_run) begin
      $error("overflow pulse without an overflow");
      errors++;
    end
  end

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors folder");
    if ($test$plusargs("ungated")) gate_region = 1'b0;
    pix_half = 5.882 + $urandom_range(400) * 0.02;
    if ($test$plusargs("overflow")) begin
      overflow_run = 1'b1;
    end
    $readmemh({folder, "/input_stream.hex"}, stream);
    $readmemh({folder, "/input_pixels.hex"}, pixels);
    $readmemh({folder, "/input_pairs.hex"}, pairs);
    file = $fopen({folder, "/input_config.txt"}, "r");
    if ($fscanf(file, "%d %d %d", entry_count, pixel_count, pair_count) != 3) $fatal(1, "bad config");
    $fclose(file);
    if ($test$plusargs("inject")) pixels[700] = pixels[700] ^ 32'd1;

    #(6 * CORE_PERIOD);
    rst_pix_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    checking = 1'b1;
    fork
      row_pass_run;
    join_none
    camera;
    repeat (400) @(posedge clk_core);

    if (overflow_run) begin
      if (overflows == 0 || seen < 600) begin
        $error("%0d overflows and %0d pixels with the region held closed", overflows, seen);
        errors++;
      end
    end else if (seen != pixel_count || pairs_read != pair_count) begin
      $error("%0d pixels and %0d pairs, model %0d and %0d", seen, pairs_read, pixel_count, pair_count);
      errors++;
    end
    if (busy || region_enable && gate_region) begin
      $error("region still open when idle");
      errors++;
    end
    if (errors == 0) $display("PASS tb_pcs_input: %0d pixels, %0d pairs, %0d overflows, pixel half period %0.2f ns",
                              seen, pairs_read, overflows, pix_half);
    else $error("FAIL tb_pcs_input: %0d errors", errors);
    $finish;
  end

endmodule
