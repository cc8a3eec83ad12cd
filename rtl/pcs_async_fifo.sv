// Asynchronous FIFO with Gray pointers and one reset shared by both sides.
module pcs_async_fifo #(
  parameter int WIDTH      = 11,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_reset_in_n,  // raw reset of the write domain
  input  logic             rd_clk,
  input  logic             rd_reset_in_n,  // raw reset of the read domain
  input  logic             test_mode,

  output logic             wr_reset_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  output logic             rd_reset_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_not_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic             fifo_reset_n;
  logic             wr_reset_to_read_n;
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic [DEPTH_LOG2:0] rd_gray_sync;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic [WIDTH-1:0]    storage [DEPTH];
  logic                push;
  logic                pop;

  // RESETS
  // Either domain's reset clears both sides. The write side clears at once and
  // releases on its clock, and the read side follows the write side's reset through
  // its own synchronizer on both edges. That path is one stage shorter than the write
  // pointer's way to the not-empty flag, so a pointer that falls to zero is never read
  // as data.
  assign fifo_reset_n = wr_reset_in_n & rd_reset_in_n;

  pcs_reset_sync #(.SYNC_ASSERT(1'b0)) u_wr_reset (
    .clk         (wr_clk),
    .reset_in_n  (fifo_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (wr_reset_n)
  );

  // The read side takes a copy of the write side's reset, so that no net is both an
  // asynchronous clear and a synchronizer input.
  pcs_reset_sync #(.SYNC_ASSERT(1'b0)) u_wr_reset_copy (
    .clk         (wr_clk),
    .reset_in_n  (fifo_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (wr_reset_to_read_n)
  );

  pcs_reset_sync #(.SYNC_ASSERT(1'b1)) u_rd_reset (
    .clk         (rd_clk),
    .reset_in_n  (wr_reset_to_read_n),
    .test_mode   (test_mode),
    .reset_out_n (rd_reset_n)
  );

  // WRITE SIDE
  assign push        = wr_en & ~wr_full & wr_reset_n;
  assign wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, push};
  assign wr_full     = wr_gray == {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]};

  always_ff @(posedge wr_clk or negedge wr_reset_n) begin
    if (!wr_reset_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE CLOCK
  // The storage is clocked only in cycles that write it, because a stopped camera's
  // receiver keeps its pixel clock running. test_mode opens the gate for scan.
  logic storage_clk;

  pcs_clock_gate u_storage_gate (
    .clk         (wr_clk),
    .enable      (push),
    .test_enable (test_mode),
    .gclk        (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  pcs_sync #(.WIDTH(DEPTH_LOG2 + 1), .ASYNC_RESET(1'b1)) u_rd_pointer_sync (
    .clk     (wr_clk),
    .reset_n (wr_reset_n),
    .d       (rd_gray),
    .q       (rd_gray_sync)
  );

  // READ SIDE
  assign pop          = rd_en & rd_not_empty;
  assign rd_bin_next  = rd_bin + {{DEPTH_LOG2{1'b0}}, pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  assign rd_data      = storage[rd_bin[DEPTH_LOG2-1:0]];

  pcs_sync #(.WIDTH(DEPTH_LOG2 + 1), .ASYNC_RESET(1'b0)) u_wr_pointer_sync (
    .clk     (rd_clk),
    .reset_n (rd_reset_n),
    .d       (wr_gray),
    .q       (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_reset_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_not_empty <= 1'b0;
    end else begin
      rd_bin       <= rd_bin_next;
      rd_gray      <= rd_gray_next;
      rd_not_empty <= rd_gray_next != wr_gray_sync;
    end
  end

endmodule
