// Unit testbench of pcs_cross_power against the reference model's vectors.
`timescale 1ns / 1ps
module tb_pcs_cross_power;

  localparam int LATENCY = 24;
  localparam int MAX_BINS = 65536;

  logic              clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              in_valid = 1'b0;
  logic [9:0]        in_tag = '0;
  logic signed [15:0] in_a_re = '0;
  logic signed [15:0] in_a_im = '0;
  logic signed [15:0] in_b_re = '0;
  logic signed [15:0] in_b_im = '0;
  logic              out_valid;
  logic [9:0]        out_tag;
  logic signed [7:0] out_re;
  logic signed [7:0] out_im;

  pcs_cross_power dut (.*);

  always #6.6665 clk = ~clk;

  // VECTORS
  logic [79:0] vectors [0:MAX_BINS];
  int          bin_count;
  string       path;

  // SCOREBOARD
  // Each issued bin is remembered with the cycle in which its result is due.
  int sent_index [$];
  int due_cycle [$];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int checked = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (reset_n) begin
      if (out_valid) begin
        if (sent_index.size() == 0) begin
          failed++;
          $display("FAIL out_valid without a bin at cycle %0d", cycle);
        end else begin
          int index;
          int due;
          logic signed [7:0] want_re;
          logic signed [7:0] want_im;
          index = sent_index.pop_front();
          due = due_cycle.pop_front();
          want_re = vectors[index + 1][15:8];
          want_im = vectors[index + 1][7:0];
          checked++;
          if (due != cycle || out_tag != 10'(index) || out_re != want_re || out_im != want_im) begin
            failed++;
            if (failed < 10) begin
              $display("FAIL bin %0d cycle %0d due %0d: tag %0d R %0d %0d, model %0d %0d",
                       index, cycle, due, out_tag, out_re, out_im, want_re, want_im);
            end
          end else begin
            passed++;
          end
        end
      end else if (out_re != 0 || out_im != 0 || out_tag != 0) begin
        failed++;
        $display("FAIL output not zero without out_valid at cycle %0d", cycle);
      end
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "cross_power.hex";
    end
    $readmemh(path, vectors);
    bin_count = int'(vectors[0]);
    if (bin_count <= 0 || bin_count > MAX_BINS) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (3) @(posedge clk);
    reset_n <= 1'b1;

    for (int n = 0; n < bin_count; n++) begin
      // bubbles in one issue of eight, as between F's columns
      while ($urandom_range(7) == 0) begin
        @(posedge clk);
        in_valid <= 1'b0;
      end
      @(posedge clk);
      in_valid <= 1'b1;
      in_tag   <= 10'(n);
      in_a_re  <= vectors[n + 1][79:64];
      in_a_im  <= vectors[n + 1][63:48];
      in_b_re  <= vectors[n + 1][47:32];
      in_b_im  <= vectors[n + 1][31:16];
      sent_index.push_back(n);
      due_cycle.push_back(cycle + 1 + LATENCY);
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    // RESET IN MID-STREAM
    // Bins in the pipe when reset is asserted are lost, and nothing leaves afterwards.
    for (int n = 0; n < 10; n++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_a_re  <= 16'sd1000;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    reset_n  <= 1'b0;
    @(posedge clk);
    reset_n  <= 1'b1;
    repeat (LATENCY + 4) begin
      @(posedge clk);
      if (out_valid) begin
        failed++;
        $display("FAIL out_valid after reset at cycle %0d", cycle);
      end
    end

    if (checked != bin_count) begin
      failed++;
      $display("FAIL %0d of %0d bin_count came out", checked, bin_count);
    end
    $display("pcs_cross_power: %0d bins", bin_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("pcs_cross_power differs from the model");
    end
    $finish;
  end

endmodule
