// Behavioural stand-in of one input unit's core side, fed from a line file.
module engine_input_model #(
  parameter string LINE_FILE  = "",
  parameter string PIXEL_FILE = "",
  parameter int    MAX_LINES  = 512
) (
  input  logic               clk,               // free trunk
  input  logic               gclk,              // input region
  input  logic               reset_n,
  input  logic [31:0]        cycle,
  output logic               fifo_not_empty,
  output logic               busy,
  output logic               pix_valid,
  output logic               pix_frame_start,
  output logic               line_end,
  output logic [15:0]        line_number,
  output logic               pair_ready,
  output logic [14:0]        pair_m,
  input  logic               rd_valid,
  input  logic [4:0]         rd_col,
  output logic signed [15:0] rd_re,
  output logic signed [15:0] rd_im,
  input  logic               pair_release,
  output logic               resync,
  output int                 lines_done
);

  localparam int WEIGHT [32] = '{1, 5, 15, 29, 47, 67, 90, 115, 140, 165, 188, 208, 226, 240,
                                  250, 254, 254, 250, 240, 226, 208, 188, 165, 140, 115, 90,
                                  67, 47, 29, 15, 5, 1};

  logic [31:0] timing [MAX_LINES + 1];
  logic [7:0]  pixels [MAX_LINES * 48];
  int          line_count;

  initial begin
    $readmemh(LINE_FILE, timing);
    $readmemh(PIXEL_FILE, pixels);
    line_count = int'(timing[0]);
  end

  // FIFO WRITE SIDE, ONE PIXEL A CYCLE FROM THE LINE'S START
  int written;
  int read_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written        <= 0;
      fifo_not_empty <= 1'b0;
    end else begin
      if (written < line_count * 48 && cycle >= timing[1 + written / 48][23:0] + 32'(written % 48)) begin
        written <= written + 1;
      end
      fifo_not_empty <= written != read_count;
      if (written - read_count > 16) begin
        $error("input FIFO overflow at cycle %0d", cycle);
      end
    end
  end

  // READ SIDE AND LINE BUFFER
  int held_first;                                 // file index of the oldest held line
  int held_count;
  int frame_first;                                // file index of line 0 of the frame
  int pair_first;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      read_count      <= 0;
      pix_valid       <= 1'b0;
      pix_frame_start <= 1'b0;
      line_end        <= 1'b0;
      line_number     <= '0;
      held_first      <= 0;
      held_count      <= 0;
      frame_first     <= 0;
      lines_done      <= 0;
    end else begin
      pix_valid       <= 1'b0;
      pix_frame_start <= 1'b0;
      line_end        <= 1'b0;
      if (pair_release) begin
        held_first <= held_first + 2;
        held_count <= held_count - 2;
      end
      if (read_count < written) begin
        int line;
        int column;
        line   = read_count / 48;
        column = read_count % 48;
        read_count      <= read_count + 1;
        pix_valid       <= 1'b1;
        pix_frame_start <= column == 0 && timing[1 + line][31];
        if (column == 0 && timing[1 + line][31]) begin
          frame_first <= line;
          held_first  <= line;
          held_count  <= 0;
        end
        if (column == 47) begin
          line_end    <= 1'b1;
          line_number <= 16'(line - frame_first);
          lines_done  <= lines_done + 1;
          held_count  <= held_count + 1 - (pair_release ? 2 : 0);
          if (held_count - (pair_release ? 2 : 0) >= 3) begin
            $error("three-line buffer overflow at cycle %0d", cycle);
          end
        end
      end
    end
  end

  assign pair_first = held_first;
  assign pair_ready = held_count >= 2;
  assign pair_m     = 15'((held_first - frame_first) / 2);
  assign busy       = held_count != 0 || read_count != written || pix_valid;
  assign resync     = 1'b0;

  // WINDOWED SAMPLES
  function automatic logic signed [15:0] sample(input int line, input int column);
    sample = 16'((int'(pixels[line * 48 + 8 + column]) - 128) * WEIGHT[column]);
  endfunction

  logic signed [15:0] next_re;
  logic signed [15:0] next_im;

  always_ff @(posedge gclk) begin
    if (rd_valid) begin
      next_re <= sample(pair_first, int'(rd_col));
      next_im <= sample(pair_first + 1, int'(rd_col));
    end
    rd_re <= next_re;
    rd_im <= next_im;
  end

endmodule
