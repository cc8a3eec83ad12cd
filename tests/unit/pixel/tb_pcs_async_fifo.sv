// Input FIFO under random clock ratios and resets of either side, each at its minimum length.
`timescale 1ns/1ps
module tb_pcs_async_fifo;

  localparam int MIN_RESET_CYCLES = 5;
  localparam real CORE_PERIOD     = 13.333;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  real         wr_half = 5.882;
  real         rd_half = 6.667;
  logic        wr_reset_in_n = 1'b0;
  logic        rd_reset_in_n = 1'b0;
  logic        wr_reset_n;
  logic        rd_reset_n;
  logic        wr_en = 1'b0;
  logic [10:0] wr_data = '0;
  logic        wr_full;
  logic        rd_en = 1'b0;
  logic [10:0] rd_data;
  logic        rd_not_empty;

  pcs_async_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) dut (
    .wr_clk        (wr_clk),
    .wr_reset_in_n (wr_reset_in_n),
    .rd_clk        (rd_clk),
    .rd_reset_in_n (rd_reset_in_n),
    .test_mode     (1'b0),
    .wr_reset_n    (wr_reset_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .rd_reset_n    (rd_reset_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_not_empty  (rd_not_empty)
  );

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // WRITER
  // Words carry an epoch that steps at every release of the write side, and a
  // sequence number within it.
  logic [3:0] write_epoch = '0;
  logic [6:0] write_seq = '0;
  logic       write_in_reset = 1'b1;
  int         write_rate = 80;
  int         written_in_epoch = 0;
  bit         writing = 1'b1;

  always @(posedge wr_clk) begin
    if (!wr_reset_n) begin
      write_in_reset <= 1'b1;
    end else begin
      if (write_in_reset) begin
        write_epoch      <= write_epoch + 4'd1;
        write_seq        <= '0;
        written_in_epoch <= 0;
        write_in_reset   <= 1'b0;
      end else if (wr_en && !wr_full) begin
        write_seq        <= write_seq + 7'd1;
        written_in_epoch <= written_in_epoch + 1;
      end
    end
  end

  always @(negedge wr_clk) begin
    wr_en   <= writing && wr_reset_n && !write_in_reset && ($urandom_range(99) < write_rate);
    wr_data <= {write_epoch, write_seq};
  end

  // READER
  logic [3:0] read_epoch = 4'hF;
  logic [6:0] read_seq = '0;
  bit         read_fresh = 1'b1;
  int         read_rate = 80;
  int         read_in_epoch = 0;
  int         words = 0;
  int         errors = 0;
  bit         inject = 1'b0;

  always @(posedge rd_clk) begin
    if (!rd_reset_n) begin
      read_fresh <= 1'b1;
    end else if (rd_en && rd_not_empty) begin
      words <= words + 1;
      if (read_fresh) begin
        if (rd_data[6:0] != 7'd0 || rd_data[10:7] == read_epoch) begin
          $error("first word after a reset is %h, epoch before %h", rd_data, read_epoch);
          errors <= errors + 1;
        end
        read_in_epoch <= 1;
      end else begin
        if (rd_data != {read_epoch, read_seq + (inject && words == 500 ? 7'd2 : 7'd1)}) begin
          $error("read %h after %h", rd_data, {read_epoch, read_seq});
          errors <= errors + 1;
        end
        read_in_epoch <= read_in_epoch + 1;
      end
      read_fresh <= 1'b0;
      read_epoch <= rd_data[10:7];
      read_seq   <= rd_data[6:0];
    end
  end

  always @(negedge rd_clk) begin
    rd_en <= $urandom_range(99) < read_rate;
  end

  // RESETS
  task automatic reset_pulse(input int which, input int cycles);
    #($urandom_range(1000) * 0.02);
    if (which != 1) wr_reset_in_n = 1'b0;
    if (which != 0) rd_reset_in_n = 1'b0;
    #(cycles * CORE_PERIOD + 0.1);
    wr_reset_in_n = 1'b1;
    rd_reset_in_n = 1'b1;
  endtask

  initial begin
    int round;
    if ($test$plusargs("inject")) inject = 1'b1;
    #(10 * CORE_PERIOD);
    wr_reset_in_n = 1'b1;
    rd_reset_in_n = 1'b1;
    for (round = 0; round < 60; round++) begin
      wr_half    = 2.0 + $urandom_range(1000) * 0.013;
      rd_half    = 2.0 + $urandom_range(1000) * 0.013;
      write_rate = 20 + $urandom_range(80);
      read_rate  = 20 + $urandom_range(80);
      #(1000 + $urandom_range(4000));
      reset_pulse(round % 3, MIN_RESET_CYCLES + ((round % 4 == 0) ? $urandom_range(20) : 0));
    end

    // Drain the last epoch and compare counts.
    #2000;
    writing = 1'b0;
    read_rate = 100;
    #3000;
    if (read_in_epoch != written_in_epoch) begin
      $error("last epoch: %0d words written, %0d read", written_in_epoch, read_in_epoch);
      errors++;
    end
    if (words < 3000) begin
      $error("only %0d words read", words);
      errors++;
    end
    if (errors == 0) $display("PASS tb_pcs_async_fifo: %0d words, 60 resets", words);
    else $error("FAIL tb_pcs_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
