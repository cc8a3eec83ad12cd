// Period line count and pixel selection of one camera for the histogram.
module pcs_hist_camera (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        active,         // low while the memory is cleared
  input  logic        period_now,     // parity of the period being counted
  input  logic        period_end,     // the scan of period_now has finished
  input  logic [10:0] period,
  input  logic        pix_valid,
  input  logic [7:0]  pix_data,
  input  logic        pix_line_start,
  input  logic        line_end,
  input  logic        pop,
  output logic [7:0]  head,
  output logic        not_empty,
  output logic        done,
  output logic        camera_period,  // parity of the period the camera's lines are in
  output logic [15:0] total
);

  logic [10:0] line_index;
  logic [10:0] lines;
  logic        in_line;
  logic        line_counted;
  logic        gap_line;
  logic        counting;
  logic        take_line;
  logic        done_now;
  logic        push;
  logic        full;

  // LINE SELECTION
  // Lines 0 to P - 1 of a period are counted if the camera's period is the one being
  // counted, line P is the gap, and the camera's next period starts after it. Lines
  // that start while the camera waits for the previous period's scan are not numbered,
  // so that a camera can never run a whole period ahead of the other.
  assign take_line    = active & pix_valid & pix_line_start;
  assign gap_line     = line_index == lines;
  assign counting     = camera_period == period_now;
  assign line_counted = ~gap_line & counting;
  assign push         = pix_valid & (pix_line_start ? take_line & line_counted : in_line);
  assign done_now     = counting & gap_line
                      & ((pix_valid & line_end) | take_line);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_index    <= '0;
      lines         <= 11'd1;
      camera_period <= 1'b0;
      in_line       <= 1'b0;
    end else begin
      if (!active) begin
        lines <= period;
      end else if (take_line & gap_line) begin
        line_index    <= '0;
        lines         <= period;
        camera_period <= ~camera_period;
      end else if (take_line & counting) begin
        line_index <= line_index + 11'd1;
      end

      if (take_line) begin
        in_line <= line_counted;
      end else if (line_end) begin
        in_line <= 1'b0;
      end
    end
  end

  // A camera is done with the period being counted when it ends line P - 1 of it, or
  // at its gap line if line P - 1 never ended. The flag stays until the period ends,
  // since the camera may go on into the next period first.
  always_ff @(posedge clk) begin
    if (!reset_n | period_end) begin
      done <= 1'b0;
    end else if (done_now) begin
      done <= 1'b1;
    end
  end

  // PIXEL COUNT
  always_ff @(posedge clk) begin
    if (!reset_n | period_end) begin
      total <= '0;
    end else if (push & ~full) begin
      total <= total + 16'd1;
    end
  end

  // QUEUE
  pcs_hist_queue #(.DEPTH_LOG2(5)) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (push),
    .push_data (pix_data),
    .pop       (pop),
    .head      (head),
    .not_empty (not_empty),
    .full      (full)
  );

endmodule
